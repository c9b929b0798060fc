source $::env(SCRIPTS_DIR)/load.tcl
set start_sdc [expr {[info exists ::env(ECO_START_SDC)] ? $::env(ECO_START_SDC) : "../base/6_final.sdc"}]
load_design $::env(ECO_ROUND_START) $start_sdc
source flow/eco_steps.tcl

# Load of nets that only the test modes time. The scan outputs sit behind their test_mode gates,
# which the functional rounds see as constant, and on run 41's layout the port buffer of
# scan_out[7] drove 603.7 fF against its limit of 600 fF in shift and capture. A buffer over its
# load limit in shift mode gets the next larger size of its kind, and only its own nets are routed
# again, so that nothing else of the routed layout moves.
set ::clock_tree_built 1
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
remove_fill_cells
extract $::env(RESULTS_DIR)/5_eco_test_electrical.spef
report_state shift_before
take_snapshot
global_route -start_incremental

set block [ord::get_db_block]
set resized 0
with_output_to_variable report { report_check_types -max_capacitance -violators }
foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} continue
    set larger [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
    if {$larger eq "NULL"} continue
    puts "eco: $name from sg13g2_buf_$size to [$larger getName]"
    # the scan port buffers are kept from repair, so their mark is lifted for the swap alone
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $larger
    $inst setDoNotTouch $kept
    incr resized
}
puts "eco: $resized buffers resized for load in shift mode"
report_state shift_resized
place_and_route_changes

filler_placement $::env(FILL_CELLS)
global_connect
extract $::env(RESULTS_DIR)/5_eco_test_electrical.spef
report_state shift_after
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_test_electrical.rpt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
