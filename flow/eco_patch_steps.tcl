# steps of the functional patch, which the generated patch file calls

proc db_name {name} {
    regsub -all {([][])} $name {\\\1}
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list [db_name $name] $name] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return NULL
}

proc net_named {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        if {![regexp {^eco_} $name] && ![dict exists $::eco_flop_outputs $name]} {
            error "eco: the patch names the net $name, which the layout does not have"
        }
        set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list [db_name $name] $name] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: the patch names the cell $name, which the layout does not have"
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set ::eco_flop_outputs [dict create]
set ::eco_new_cells {}
set ::eco_new_flops {}

# the output of a new flop, which new gates may name before the flop is made
proc eco_output {name} {
    dict set ::eco_flop_outputs $name 1
}

# a new gate, connected by pin
proc eco_cell {name master connections} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin net} $connections { connect_pin $inst $pin [net_named $net] }
    lappend ::eco_new_cells $inst
}

# A new register becomes the scan flop of the same drive. Its clock and scan pins are connected
# later, when the leaves and the chains are known.
proc eco_flop {name master connections} {
    set twin [regsub {^sg13g2_df} $master sg13g2_sdf]
    set cell [[ord::get_db] findMaster $twin]
    if {$cell eq "NULL"} { error "eco: no scan flop for $master" }
    foreach {pin kind net} $connections {
        if {$kind eq "output"} { dict set ::eco_flop_outputs $net 1 }
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
    set clock ""
    foreach {pin kind net} $connections {
        switch $kind {
            clock { set clock $net }
            default { connect_pin $inst $pin [net_named $net] }
        }
    }
    lappend ::eco_new_flops [list $inst $clock]
}

# An old gate whose net a new gate now drives. The new gate starts in the old one's place.
set ::eco_anchor [dict create]
proc eco_release {name net} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [[find_net $net] getName]} {
            set driven [$iterm getNet]
            $iterm disconnect
            foreach other [$driven getITerms] {
                if {[$other isOutputSignal]} { dict set ::eco_anchor [$other getInst] [$inst getLocation] }
            }
            return
        }
    }
    error "eco: $name does not drive $net"
}

proc eco_reconnect {name pin net} {
    connect_pin [find_inst $name] $pin [net_named $net]
}

proc logic_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} { return 0 }
    if {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp|fill|decap|antenna|tap)} $master]} { return 0 }
    if {[regexp {^clkbuf_|^clkload} [$inst getName]]} { return 0 }
    return 1
}

# Gates whose outputs reach nothing any more are removed, and then the gates that fed only them.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set removed {}
    set candidates [$block getInsts]
    while {[llength $candidates]} {
        set next {}
        foreach inst $candidates {
            if {[catch {$inst getName}] || ![logic_cell $inst]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
            }
            if {$used} continue
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
                } else {
                    lappend inputs $net
                }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
            foreach net $inputs {
                if {[catch {$net getName}]} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] }
                }
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
        set candidates [lsort -unique $next]
    }
    return $removed
}

# New cells start in the place of the old gate that they replace, or else at the middle of the
# placed cells they connect to, inputs first.
proc eco_place_new {insts} {
    set left {}
    foreach inst $insts {
        if {[dict exists $::eco_anchor $inst]} {
            $inst setLocation {*}[dict get $::eco_anchor $inst]
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    for {set pass 0} {$pass < 20 && [llength $left]} {incr pass} {
        set waiting {}
        foreach inst $left {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} {
                lappend waiting $inst
                continue
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
        set left $waiting
    }
    if {[llength $left]} { error "eco: [llength $left] new cells connect to nothing placed" }
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# A new flop takes a free place on a nearby leaf of its own root, where a leaf drives fewer than
# eight sinks. Otherwise it hangs on a new branch: copies of a nearby leaf and of as many of the
# buffers above it as it takes to reach a net that drives fewer than eight loads, so that the new
# leaf sits at the same depth of the tree as the old. New flops near each other share a new leaf,
# eight at most.
proc leaf_output {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc eco_clock_leaves {} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} { dict lappend leaves $root $inst }
    }
    set added {}
    set count 0
    foreach entry $::eco_new_flops {
        lassign $entry flop root
        if {![dict exists $leaves $root]} { error "eco: no clock leaf on $root for [$flop getName]" }
        lassign [$flop getLocation] x y
        set ordered [lsort -command [list compare_distance $x $y] [dict get $leaves $root]]
        set done 0
        foreach leaf $ordered {
            if {[distance $leaf $x $y] > 60000} break
            set output [leaf_output $leaf]
            if {[llength [$output getITerms]] - 1 < 8} {
                connect_pin $flop CLK $output
                puts "eco: [$flop getName] on [$output getName], [expr {[distance $leaf $x $y] / 1000.0}] um away"
                set done 1
                break
            }
        }
        if {$done} continue

        # the nearest leaves' branches, at the lowest level that has room
        set best {}
        foreach leaf [lrange $ordered 0 40] {
            if {[string match eco_clock_leaf_* [$leaf getName]]} continue
            set path [list $leaf]
            set level 0
            while {1} {
                set net [[[lindex $path end] findITerm A] getNet]
                if {[llength [$net getITerms]] - 1 < 8} break
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
                    set level -1
                    break
                }
                lappend path [$driver getInst]
                incr level
            }
            if {$level < 0} continue
            set key [list $level [distance $leaf $x $y]]
            if {![llength $best] || [lindex $key 0] < [lindex $best 0 0] ||
                ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                set best [list $key $path $net]
            }
        }
        if {![llength $best]} { error "eco: no branch of $root near [$flop getName] has room" }
        lassign $best key path net
        foreach model [lreverse $path] {
            set buffer [odb::dbInst_create $block [$model getMaster] "eco_clock_leaf_[incr count]"]
            set output [odb::dbNet_create $block "clknet_eco_${count}_$root"]
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $output } elseif {[$iterm isInputSignal]} { $iterm connect $net }
            }
            $output setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend added $buffer
            set net $output
        }
        connect_pin $flop CLK $net
        dict lappend leaves $root $buffer
        puts "eco: [$flop getName] on a new branch of [llength $path] buffers copied from [[lindex $path 0] getName],\
            [expr {[lindex $key 1] / 1000.0}] um away"
        set done 1
        if {!$done} { error "eco: no leaf on $root has room for a sibling" }
    }
    puts "eco: [llength $added] clock leaf buffers for [llength $::eco_new_flops] new flops"
    return $added
}

proc compare_distance {x y first second} {
    expr {[distance $first $x $y] - [distance $second $x $y]}
}

# Each new flop goes into a chain between two flops of its own clock root, next to the nearer of
# them, so that no chain crosses a clock more often. A chain takes at most its share of the new
# forty flops, and the check below keeps the chains within the 5% of the specification.
proc eco_scan_insert {base_map map_file} {
    set block [ord::get_db_block]
    set chain_of [dict create]
    set origin_of [dict create]
    set order [dict create]
    set lines [split [string trim [read [set channel [open $base_map]]]] \n]
    close $channel
    set base_names [dict create]
    foreach line $lines {
        lassign $line chain position origin name
        dict set base_names $name 1
        dict set chain_of $name $chain
        dict set origin_of $name $origin
        dict lappend order $chain $name
    }
    set share 40
    set taken [dict create]
    set after [dict create]
    foreach entry $::eco_new_flops {
        lassign $entry flop root
        lassign [$flop getLocation] x y
        set best ""
        set best_distance 0
        foreach candidate [candidates_on_root $root] {
            set name [string map {\\ {}} [$candidate getName]]
            if {![dict exists $base_names $name]} continue
            set chain [dict get $chain_of $name]
            if {[dict exists $taken $chain] && [dict get $taken $chain] >= $share} continue
            set input [[$candidate findITerm SCD] getNet]
            set driver [$input getFirstOutput]
            if {$driver eq "NULL"} continue
            set previous [$driver getInst]
            if {[$previous findITerm SCD] eq "NULL" || [candidate_root $previous] ne $root} continue
            set d [distance $candidate $x $y]
            if {$best eq "" || $d < $best_distance} {
                set best $candidate
                set best_distance $d
            }
        }
        if {$best eq ""} { error "eco: no place in a chain for [$flop getName]" }
        set name [string map {\\ {}} [$best getName]]
        set chain [dict get $chain_of $name]
        dict incr taken $chain
        set input [[$best findITerm SCD] getNet]
        connect_pin $flop SCD $input
        connect_pin $flop SCE [[$best findITerm SCE] getNet]
        connect_pin $best SCD [[$flop findITerm Q] getNet]
        dict lappend after $name [list [string map {\\ {}} [$flop getName]] [dict get $origin_of $name]]
        dict set chain_of [string map {\\ {}} [$flop getName]] $chain
        dict set origin_of [string map {\\ {}} [$flop getName]] [dict get $origin_of $name]
    }

    # The new chain map: new flops stand ahead of the flop whose scan input they took, in the order
    # they were inserted, as each later one went between the earlier one and that flop.
    set channel [open $map_file w]
    set lengths {}
    dict for {chain names} $order {
        set position 0
        foreach name $names {
            if {[dict exists $after $name]} {
                foreach inserted [dict get $after $name] {
                    lassign $inserted flop origin
                    puts $channel "$chain [incr position] $origin $flop"
                }
            }
            puts $channel "$chain [incr position] [dict get $origin_of $name] $name"
        }
        lappend lengths $position
    }
    close $channel
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "eco: [llength $::eco_new_flops] flops stitched into the chains, now $shortest to $longest flops"
    if {$longest - $shortest > 0.05 * $longest} { error "eco: chains of $shortest to $longest flops differ by more than 5%" }
}

# The root of a flop's clock is the name in its leaf buffer's.
proc candidate_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set name [[$driver getInst] getName]
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} $name -> root]} { return $root }
    if {[regexp {^eco_clock_leaf_} $name] && [regexp {^clknet_eco_\d+_(.+)$} [$net getName] -> root]} { return $root }
    return ""
}

proc candidates_on_root {root} {
    if {![info exists ::flops_by_root]} {
        set ::flops_by_root [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst findITerm SCD] eq "NULL"} continue
            dict lappend ::flops_by_root [candidate_root $inst] $inst
        }
    }
    if {![dict exists $::flops_by_root $root]} { return {} }
    return [dict get $::flops_by_root $root]
}

# Only new and resized cells may move. Where legalization takes a new cell far from the place it
# was given, decap cells around that place make room, and the cells go back and try again. The
# decap cells removed are listed.
proc eco_place_and_route {insts removed_decaps} {
    set block [ord::get_db_block]
    set wanted [dict create]
    foreach inst $insts { dict set wanted $inst [$inst getLocation] }
    set decaps [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend decaps "[expr {$x / 20000}],[expr {$y / 20000}]" $inst
    }
    set channel [open $removed_decaps w]
    set locked {}
    foreach inst [$block getInsts] {
        if {[info exists ::eco_before($inst)] && [lindex $::eco_before($inst) 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        detailed_placement
        set far {}
        dict for {inst location} $wanted {
            lassign $location x y
            if {[distance $inst $x $y] > 10000} { lappend far $inst }
        }
        puts "eco: placement round $round, [llength $far] new cells more than 10 um from their place"
        if {![llength $far] || $round == 4} break
        set freed 0
        foreach inst $far {
            lassign [dict get $wanted $inst] x y
            set need [expr {2 * [[$inst getMaster] getWidth]}]
            set bin "[expr {$x / 20000}],[expr {$y / 20000}]"
            if {![dict exists $decaps $bin]} continue
            set left {}
            foreach decap [lsort -command [list compare_distance $x $y] [dict get $decaps $bin]] {
                if {$need > 0} {
                    puts $channel [$decap getName]
                    incr need -[[$decap getMaster] getWidth]
                    odb::dbInst_destroy $decap
                    incr freed
                } else {
                    lappend left $decap
                }
            }
            dict set decaps $bin $left
        }
        puts "eco: $freed decap cells removed for room"
        dict for {inst location} $wanted {
            if {[lsearch -exact $far $inst] < 0} continue
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
    close $channel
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
    puts "eco: [dict size $touched] nets with moved pins routed again"
    global_route -end_incremental
    eco_detailed_route
    if {[check_antennas]} {
        repair_antennas
        eco_detailed_route
    }
}

# The router leaves violations after a call on a change this large. The nets that a violation
# names lose their wires and are routed again, globally first, since their routes crowd one place.
proc eco_detailed_route {} {
    set report $::env(REPORTS_DIR)/5_functional_drc.rpt
    for {set call 1} {$call <= 6} {incr call} {
        file delete $report
        detailed_route -output_drc $report -verbose 1
        set nets [dict create]
        set markers 0
        if {[file exists $report]} {
            set channel [open $report]
            foreach line [split [read $channel] \n] {
                if {[string match "violation type*" $line]} { incr markers }
                if {[regexp {^\s*srcs:} $line]} {
                    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
                }
            }
            close $channel
        }
        puts "eco: detailed route call $call leaves $markers violations on [dict size $nets] nets"
        if {$markers == 0} return
        global_route -start_incremental
        set ripped 0
        foreach name [dict keys $nets] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
        global_route -end_incremental
        puts "eco: $ripped nets in violations routed again"
    }
    error "eco: the routes still have violations after six calls"
}
