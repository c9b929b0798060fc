source $::env(SCRIPTS_DIR)/load.tcl
set start_sdc [expr {[info exists ::env(ECO_START_SDC)] ? $::env(ECO_START_SDC) : "../base/6_final.sdc"}]
# A round starts from the test modes' round, or from an earlier functional round that the caller
# names, and writes the routed stage or a database of its own name; its extraction and report
# files carry its name.
set round_start [expr {[info exists ::env(ECO_ROUND_START)] ? $::env(ECO_ROUND_START) : "5_test_modes.odb"}]
set round_result [expr {[info exists ::env(ECO_ROUND_RESULT)] ? $::env(ECO_ROUND_RESULT) : "5_route"}]
set round [expr {[info exists ::env(ECO_ROUND_NAME)] ? $::env(ECO_ROUND_NAME) : "5_eco"}]
load_design $round_start $start_sdc
source flow/eco_steps.tcl
set_propagated_clock [all_clocks]
extract $::env(RESULTS_DIR)/$round.spef
report_state before
report_clock_latency -digits 3

# a later round starts from a layout with fill cells
remove_fill_cells
take_snapshot
global_route -start_incremental

# functional misses: setup at the slow corner, hold at the fast one, slew and load
# Fanout is reported but starts no round, since an antenna diode on a leaf of the clock tree counts
# as a ninth load there and sign-off leaves diodes out of the fanout limit.
# Setup repair leaves out its last gasp, which moves sinks between the leaves of the clock tree and
# broke the fanout limit of 8 at one of them.
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical_misses} {
    repair_design
    buffer_macro_pin_slews sg13g2_buf_4
}
if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
}
if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) }
report_state repaired

place_and_route_changes

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
extract $::env(RESULTS_DIR)/$round.spef
report_state after

# worst paths, and the result as the routed stage of this variant
set report $::env(REPORTS_DIR)/${round}_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
orfs_write_db $::env(RESULTS_DIR)/$round_result.odb
orfs_write_sdc $::env(RESULTS_DIR)/$round_result.sdc
