read_db $::env(HANDOFF_ODB)

# physical cells by class, which covers fill, decap, tap and antenna cells
set block [ord::get_db_block]
set physical {}
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr placed [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical [$master getName] 1
    }
}
set physical [lsort [dict keys $physical]]

# layout netlist with supplies for LVS, and the simulation netlist
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
write_verilog -remove_cells $physical $::env(HANDOFF_SIM_NETLIST)

# Count the instances in each file by cell: the layout netlist must hold every placed cell, and the
# simulation netlist every one but the physical cells.
proc count_instances {file} {
    set counts {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s+\((\.|\);)} $line -> cell]} { dict incr counts $cell }
    }
    close $stream
    return $counts
}
set in_layout [count_instances $::env(HANDOFF_NETLIST)]
set in_simulation [count_instances $::env(HANDOFF_SIM_NETLIST)]
set errors 0
dict for {cell count} $placed {
    set layout_count [expr {[dict exists $in_layout $cell] ? [dict get $in_layout $cell] : 0}]
    set simulation_count [expr {[dict exists $in_simulation $cell] ? [dict get $in_simulation $cell] : 0}]
    set expected [expr {$cell in $physical ? 0 : $count}]
    if {$layout_count != $count || $simulation_count != $expected} {
        puts "NETLIST FAIL: $cell placed $count, layout netlist $layout_count, simulation netlist $simulation_count"
        incr errors
    }
}
foreach cell [dict keys [dict merge $in_layout $in_simulation]] {
    if {![dict exists $placed $cell]} {
        puts "NETLIST FAIL: $cell is in a netlist but not placed"
        incr errors
    }
}
set total [tcl::mathop::+ {*}[dict values $placed]]
set left_out [tcl::mathop::+ 0 {*}[lmap cell $physical { dict get $placed $cell }]]
foreach cell $physical { puts "NETLIST physical $cell [dict get $placed $cell]" }
puts "NETLIST layout [tcl::mathop::+ {*}[dict values $in_layout]] of $total placed, simulation\
    [tcl::mathop::+ {*}[dict values $in_simulation]], $left_out physical cells left out"
if {$errors} { error "the netlists do not match the placed cells" }
