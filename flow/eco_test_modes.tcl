source $::env(SCRIPTS_DIR)/load.tcl
# the start is the base flow's final layout, or another variant's that the caller names
set start_db [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "../base/6_final.odb"}]
set start_sdc [expr {[info exists ::env(ECO_START_SDC)] ? $::env(ECO_START_SDC) : "../base/6_final.sdc"}]
load_design $start_db $start_sdc
source flow/eco_steps.tcl

# Setup in the shift mode, where every tree runs on its group's scan clock and the ports are timed
# against those clocks. In test mode trst_n reaches the test access port's registers straight through
# the reset bypass, over a long reset net, and is released within half a tck period of the tdo
# register's falling edge: setup repair rebuilds that net's repeaters. This round comes first, and the
# functional round after it repairs whatever it costs the functional paths, which this session does not
# time. Hold is not repaired here, since a delay cell on a port path that the shift mode shares with the
# functional one (pix_ready into the pixel output registers) takes functional setup slack; the trees
# are balanced for it instead, and only scan data inputs get delay cells. The capture mode shares the port constraints and the trees, and is
# judged at sign-off.
set ::clock_tree_built 1
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
extract $::env(RESULTS_DIR)/5_test_modes.spef
report_state shift

take_snapshot
remove_fill_cells
global_route -start_incremental
if {[worst_slack -max] < $::env(ECO_TEST_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_TEST_SETUP_MARGIN) -skip_last_gasp
}
report_state shift_repaired

# Scan data hold: each scan data input that meets hold in shift mode by less than the hold margin
# gets a delay cell in front of it. Only the chain passes there, so no functional path pays for it.
set scan_hold 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN) -scenes fast] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] ne "SCD"} continue
    incr scan_hold
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_scan_hold \
        -net_name eco_scan_hold
}
puts "eco: $scan_hold delay cells in front of scan data inputs"
report_state shift_scan_hold
place_and_route_changes
extract $::env(RESULTS_DIR)/5_test_modes.spef
report_state shift_after

report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_eco_shift_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_eco_shift_timing.rpt
orfs_write_db $::env(RESULTS_DIR)/5_test_modes.odb
