source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUND_START) $::env(ECO_START_SDC)
source flow/eco_steps.tcl
set_propagated_clock [all_clocks]

# Slew on the test_mode tree. Every mode holds test_mode by case analysis, so no repair sees a
# transition on its nets, while sign-off still judges their slew: on run 45's layout the buffer that
# takes test_mode to the pixel clock mux and two BIST clock gates gave 2.581 ns at the mux's select
# against 2.507 ns. With the case analysis lifted, a buffer or inverter of that tree that drives a
# pin over its slew limit gets the next larger size, and only its own nets are routed again.
remove_fill_cells
extract $::env(RESULTS_DIR)/5_eco_constant_slew.spef
unset_case_analysis [get_ports test_mode]
report_state before
take_snapshot
global_route -start_incremental

# buffers and inverters of the tree
set block [ord::get_db_block]
set tree {}
set nets [list [[$block findBTerm test_mode] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $tree $inst] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
        dict set tree $inst 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
puts "eco: [dict size $tree] buffers and inverters on the test_mode tree"

set ::eco_resized {}
with_output_to_variable report { report_check_types -max_slew -violators }
foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || ![dict exists $tree $inst] || [dict exists $::eco_resized $inst]} continue
    regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
    set larger [[ord::get_db] findMaster sg13g2_${kind}_[expr {$size * 2}]]
    if {$larger eq "NULL" || [[$inst getMaster] getName] eq [$larger getName]} continue
    puts "eco: [$inst getName] from sg13g2_${kind}_$size to [$larger getName] for $pin_name"
    $inst swapMaster $larger
    dict set ::eco_resized $inst 1
}
puts "eco: [dict size $::eco_resized] buffers and inverters of the test_mode tree resized for slew"
report_state resized
place_and_route_changes

filler_placement $::env(FILL_CELLS)
global_connect
extract $::env(RESULTS_DIR)/5_eco_constant_slew.spef
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_constant_slew.rpt
puts "eco after: [sta::max_slew_violation_count] slew violations with test_mode free"
set_case_analysis 0 [get_ports test_mode]
report_state after
orfs_write_db $::env(RESULTS_DIR)/5_eco_constant_slew.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_constant_slew.sdc
