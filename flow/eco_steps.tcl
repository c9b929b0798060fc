# parasitics of the routed wires, through a SPEF file as timing reads no extraction directly
# The rules give nominal wires. The slow corner is timed with 12% more capacitance and the fast one
# with 12% less, the max and min RC corners of sign-off, whose slow corner read long weakly driven
# wires 0.45 ns later than nominal ones (run 16).
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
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
# every net at a new, resized or moved cell are then routed again.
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
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { dict set touched $net 1 }
        }
    }
    foreach net [dict keys $touched] { odb::dbWire_destroy [$net getWire] }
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
