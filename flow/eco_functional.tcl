source $::env(SCRIPTS_DIR)/load.tcl
load_design ../release_1_0_1/6_final.odb ../release_1_0_1/6_final.sdc
source flow/eco_steps.tcl
source flow/eco_patch_steps.tcl
set_propagated_clock [all_clocks]

take_snapshot
remove_fill_cells
global_route -start_incremental

# the new logic, from the generated patch
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_new_cells] gates and [llength $::eco_new_flops] flops created"
set removed [eco_sweep]
set by_master [dict create]
foreach entry $removed { dict incr by_master [lindex $entry 1] }
puts "eco: [llength $removed] gates removed as unused: $by_master"
set channel [open $::env(RESULTS_DIR)/removed_cells.txt w]
foreach entry $removed { puts $channel [join $entry] }
close $channel

set ::eco_new_cells [lmap inst $::eco_new_cells { expr {[catch {$inst getName}] ? [continue] : $inst} }]
puts "eco: [llength $::eco_new_cells] new gates in use"
eco_place_new [concat $::eco_new_cells [lmap entry $::eco_new_flops { lindex $entry 0 }]]
set leaves [eco_clock_leaves]
eco_scan_insert $::env(RESULTS_DIR)/../release_1_0_1/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
global_connect
write_verilog $::env(RESULTS_DIR)/5_functional_patched.v

# New loads on the reset, scan enable and data nets can break the fanout, slew and load limits.
report_state patched
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$misses} { repair_design }
report_state repaired

eco_place_and_route [concat $::eco_new_cells [lmap entry $::eco_new_flops { lindex $entry 0 }] $leaves] \
    $::env(RESULTS_DIR)/removed_decaps.txt
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_functional.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_functional.sdc
