# Libraries by corner as sign-off times them. The slow ones are read first, so that a driving cell
# named without its library is taken from the same library in every session.
define_corners slow typ fast
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                               fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macros.lib
    }
}

read_db $::env(HANDOFF_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/hawkfish_dsc_$corner.spef
}

# analysis as sign-off sets it after the constraints
proc set_signoff_analysis {} {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# worst setup and hold slack at each corner, overall and for each path group
proc mode_slacks {} {
    set slacks {}
    foreach corner {slow typ fast} {
        foreach {side check} {max setup min hold} {
            dict set slacks "$corner $check worst" [worst_slack -$side -scene $corner]
            foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
                dict set slacks "$corner $check [$end path_group_name]" [get_property $end slack]
            }
        }
    }
    return $slacks
}
