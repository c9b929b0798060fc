# parasitics of the routed wires, through a SPEF file as timing reads no extraction directly
# The router's own extraction read wire resistance a median 2.65 times below sign-off's on the same
# routes (run 22: 13,931 nets over 100 ohms; four SRAM BIST enables at 0.63 ns slew for sign-off's
# 1.12 ns), so the routes go out as DEF to the extractor that sign-off uses (flow/extract.tcl).
# The rules give nominal wires. The slow corner is timed with 12% more capacitance and the fast one
# with 12% less, the max and min RC corners of sign-off, whose slow corner read long weakly driven
# wires 0.45 ns later than nominal ones (run 16).
proc extract {spef} {
    set def [file rootname $spef].def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(EXTRACTION_EXE) -exit -no_splash flow/extract.tcl > [file rootname $spef]_extract.log 2>@1
    file delete $def
    if {![file exists $spef] || [catch {exec grep -m1 -c {^\*D_NET} $spef}]} { error "eco: no nets in $spef" }
    foreach {corner unit} {slow 1.12 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $unit PF/" $spef > $scaled
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $unit PF\$" $scaled}]} { error "eco: no capacitance unit in $spef" }
        read_spef -corner $corner $scaled
    }
}

proc report_state {label} {
    puts [format "eco %s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns, tns %.3f ns; slew %d, load %d, fanout %d" \
        $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Fill cells make room for the edits. Decap cells stay, as they were placed before detailed routing
# and the router has kept clear of them.
proc remove_fill_cells {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "eco: $removed fill cells removed"
}

# cells as they stand, to tell new, resized and moved ones afterwards
proc take_snapshot {} {
    array unset ::eco_before
    foreach inst [[ord::get_db_block] getInsts] {
        set ::eco_before($inst) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# Only new and resized cells may move: the others are locked through legalization. The wires of
# every net at a new, resized or moved cell are then routed again. A net counts whether or not it
# still has wires, since buffer insertion during an incremental global route removes the wires of
# the nets that it changes, and a new net has none.
proc place_and_route_changes {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[info exists ::eco_before($inst)] && [lindex $::eco_before($inst) 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        if {[info exists ::eco_before($inst)] &&
            $::eco_before($inst) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    if {![dict size $touched]} return
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

    # Rerouted long nets can break the antenna rules again.
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    }
}

# Macro pins that repair_design leaves over their slew limit get a buffer of their own just outside
# the macro's pin-side halo, beside them. Repair buffers a net along its Steiner tree, which runs
# straight across a macro, while the routed wire runs round it: a BIST address of slice 0's rate
# buffer, driven from the macro's far side, came out at 0.43 ns against the fast corner's 0.38 ns
# after repair_design, over 1.2 mm of wire. The pins of one net on one side share a buffer.
proc buffer_macro_pin_slews {cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set offset [expr {($::env(HALO_PIN_SIDE) + 2.0) * $units}]
    with_output_to_variable report { report_check_types -max_slew -violators }
    set groups [dict create]
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
        set box [$inst getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list [list south [expr {$y - [$box yMin]}]] \
            [list north [expr {[$box yMax] - $y}]] [list west [expr {$x - [$box xMin]}]] \
            [list east [expr {[$box xMax] - $x}]]]] 0 0]
        set key [list [[$iterm getNet] getName] $side]
        if {[dict exists $groups $key] && [lsearch -exact [dict get $groups $key] [list $iterm $x $y $box]] >= 0} continue
        dict lappend groups $key [list $iterm $x $y $box]
    }
    set count 0
    dict for {key members} $groups {
        lassign $key net side
        set pins {}
        set xs {}
        set ys {}
        foreach member $members {
            lassign $member iterm x y box
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend pins [get_pins [regsub -all {([][])} $name {\\\1}]]
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        switch $side {
            south { set y [expr {[$box yMin] - $offset}] }
            north { set y [expr {[$box yMax] + $offset}] }
            west { set x [expr {[$box xMin] - $offset}] }
            east { set x [expr {[$box xMax] + $offset}] }
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_pin_slew -net_name eco_pin_slew
        puts "eco: buffer for [llength $pins] pins of $net on the macro's $side side"
        incr count
    }
    puts "eco: $count macro pin buffers for slew"
}
