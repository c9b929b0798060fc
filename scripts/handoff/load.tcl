# One corner a session, as sign-off times it: the platform's standard-cell Liberty (revision 0.1.3,
# where the kit's own copy is 0.1.4) and the kit's SRAM Liberty. A port budget refers to the register
# nearest the mean clock arrival, and that register differs between corners.
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $::env(HANDOFF_DEF)
set parasitics $::env(HANDOFF_SPEF_DIR)/hawkfish_dsc_$corner.spef
read_spef $parasitics

# Analysis as sign-off sets it after the constraints. Once the constraints have asked for a clock
# arrival, the timer keeps each net's reduced model, which a later set_load does not reach, so the
# parasitics are read again.
proc set_signoff_analysis {} {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $::parasitics
}

# worst setup and hold slack, overall and for each path group
proc mode_slacks {} {
    set slacks {}
    foreach {side check} {max setup min hold} {
        dict set slacks "$::corner $check worst" [worst_slack -$side]
        foreach group [sta::path_group_names] {
            set ends [find_timing_paths -path_delay $side -path_group $group -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends]} { dict set slacks "$::corner $check $group" [get_property [lindex $ends 0] slack] }
        }
    }
    return $slacks
}
