name,figure,value
hawkfish_dsc,bench_cycles,11468
hawkfish_dsc,bench_decode_pixels_per_kcycle,1000
hawkfish_dsc,bench_flat_busy_pixels_per_kcycle,1000
hawkfish_dsc,bench_flat_busy_slice_0_pixels_per_kcycle,1000
hawkfish_dsc,bench_flat_busy_slice_1_pixels_per_kcycle,1000
hawkfish_dsc,bench_flat_busy_slice_2_pixels_per_kcycle,1000
hawkfish_dsc,bench_full_rate_end_ns,31548
hawkfish_dsc,bench_full_rate_start_ns,3484
hawkfish_dsc,bench_liveness_bound_permille,706
hawkfish_dsc,cell_area_um2,2.6997e+06
hawkfish_dsc,core_area_um2,6.5267e+06
hawkfish_dsc,die_area_um2,6.7628e+06
hawkfish_dsc,excepted_endpoints,110244
hawkfish_dsc,exceptions,20
hawkfish_dsc,hold_slack_ns,0.055401
hawkfish_dsc,max_delays_ns,72
hawkfish_dsc,period_ns,8
hawkfish_dsc,power_mw,187.937
hawkfish_dsc,setup_slack_ns,0.062992
hawkfish_dsc,synth_cells,134932
hawkfish_dsc,timed_endpoints,235981
hawkfish_dsc,wire_length_um,1.49538e+07
