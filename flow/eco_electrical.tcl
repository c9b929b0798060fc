source $::env(SCRIPTS_DIR)/load.tcl
set start_sdc [expr {[info exists ::env(ECO_START_SDC)] ? $::env(ECO_START_SDC) : "../base/6_final.sdc"}]
load_design $::env(ECO_ROUND_START) $start_sdc
source flow/eco_steps.tcl
set_propagated_clock [all_clocks]

# The last step mends only slew and load, on the routed extraction. A timing round's area recovery
# can shrink a driver whose wires it does not see yet: on run 30's layout the second round left three
# SRAM BIST address pins of slice 1 over their slew limit.
remove_fill_cells
extract $::env(RESULTS_DIR)/5_eco_electrical.spef
report_state before
take_snapshot
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
    repair_design
    buffer_macro_pin_slews sg13g2_buf_4
}
report_state repaired
place_and_route_changes

filler_placement $::env(FILL_CELLS)
global_connect
extract $::env(RESULTS_DIR)/5_eco_electrical.spef
report_state after
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_electrical.rpt
set round_result [expr {[info exists ::env(ECO_ROUND_RESULT)] ? $::env(ECO_ROUND_RESULT) : "5_route"}]
orfs_write_db $::env(RESULTS_DIR)/$round_result.odb
orfs_write_sdc $::env(RESULTS_DIR)/$round_result.sdc
