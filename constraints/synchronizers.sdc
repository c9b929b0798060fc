# Every first stage of a synchronizer samples another clock domain: the Gray pointers and hold flags of
# the output FIFOs, and the memory BIST handshake between the test access port and the core. Bound each
# by the core period, the shorter one, so that a pointer changes by one bit between samples.
set crossing_bound 8.000
set synchronizer_inputs [get_pins *.u_stage_1/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs
