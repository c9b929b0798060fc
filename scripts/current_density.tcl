set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set workload $::env(DENSITY_WORKLOAD)
set currents $::env(DENSITY_CURRENTS)
set load $::env(DENSITY_LOAD)
set limits_lef $::env(DENSITY_LIMITS)
set rail_file $::env(DENSITY_RAILS)

proc fail {message} {
    puts "DENSITY FAIL: $message"
    exit 1
}

# limits
if {![file exists $limits_lef]} { fail "no limits file $limits_lef" }
set channel [open $limits_lef]
set layer ""
while {[gets $channel line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        continue
    }
    if {[string first DCCURRENTDENSITY $line] < 0} continue
    if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;\s*$} $line -> value]
        || ![string is double -strict $value] || $value <= 0} {
        fail "unparsed limit in $limits_lef: [string trim $line]"
    }
    set limit($layer) $value
}
close $channel
if {![array size limit]} { fail "no DCCURRENTDENSITY in $limits_lef" }
if {![string is double -strict $load] || $load < 1.0} { fail "load factor $load is not a number of 1 or more" }

# Rail figures of the balance step, one for each Metal1 segment at a node out of balance: the current
# that the rail's own metal carries between its two via stacks at the solver's voltages.
if {![file exists $rail_file]} { fail "no rail figures at $rail_file" }
set channel [open $rail_file]
gets $channel header
if {![string match "Node0 Layer,*,Current,Imbalance,Second,*,Rail edges,Net" $header]} {
    fail "unknown header in $rail_file: $header"
}
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 18} { fail "unparsed line in $rail_file: $line" }
    lassign [lrange $fields 6 end] solver imbalance figure rail_width rail_y west east - - - rail_edges net
    set values [list $solver $imbalance $figure $rail_width $rail_y $west $east $rail_edges]
    foreach value $values {
        if {![string is double -strict $value]} { fail "unparsed line in $rail_file: $line" }
    }
    set rail_figure($net,[join [lrange $fields 0 5] ,]) $values
}
close $channel
puts "DENSITY rail figures: [array size rail_figure] Metal1 segments at nodes out of balance, from [file tail $rail_file]"

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {![file exists $::env(DENSITY_DEF)]} { fail "no layout at $::env(DENSITY_DEF)" }
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The process specification (SG13G2 Process Specification, section 2.15) gives the cut limits in mA
# per via, so a via array may carry its cut count times the LEF's figure.
set summary {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend order $name
    set unit($name) [expr {[$layer getType] eq "CUT" ? "mA/cut" : "mA/um"}]
    if {[info exists limit($name)]} { lappend summary "$name $limit($name) $unit($name)" }
}
puts "DENSITY limits from [file tail $limits_lef]: [join $summary {, }]"
puts "DENSITY load: $load times the $workload currents in $currents"

# The solver merges the nodes of one shape that lie within half its node pitch (10 um or ten routing
# pitches, the smaller), so each end of a via row can sit that far from the cuts it stands for.
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
        set level($name) [$layer getRoutingLevel]
        set reach($name) [expr {min(10 * $units, 10 * [$layer getPitch]) / 2}]
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
        set cut_between([[$layer getLowerLayer] getName],[[$layer getUpperLayer] getName]) $name
        set cut_top($name) [[$layer getUpperLayer] getName]
    }
}

proc add_to_bins {index size item x0 y0 x1 y1} {
    upvar #0 $index bins
    for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
        for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
            lappend bins($bx,$by) $item
        }
    }
}

# grid shapes, via arrays and taps of each rail
set grid_bin [expr {20 * $units}]
set pin_bin [expr {4 * $units}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set arrays 0
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL" || ![llength [$net getSWires]]} { fail "the layout has no special net $rail" }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                add_to_bins grid_${rail}_[[$box getTechLayer] getName] $grid_bin \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set name [$via getName]
            if {![info exists via_shapes($name)]} {
                set cuts 0
                set extent [dict create]
                foreach part [$via getBoxes] {
                    set layer [[$part getTechLayer] getName]
                    if {[[$part getTechLayer] getType] eq "CUT"} { incr cuts }
                    set corners [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                    if {[dict exists $extent $layer]} {
                        lassign [dict get $extent $layer] x0 y0 x1 y1
                        set corners [list [expr {min($x0, [$part xMin])}] [expr {min($y0, [$part yMin])}] \
                            [expr {max($x1, [$part xMax])}] [expr {max($y1, [$part yMax])}]]
                    }
                    dict set extent $layer $corners
                }
                set below [[$via getBottomLayer] getName]
                set above [[$via getTopLayer] getName]
                if {!$cuts || ![info exists cut_between($below,$above)]} { fail "via $name has no cuts between $below and $above" }
                set via_shapes($name) [list $below $above $cut_between($below,$above) $cuts $extent]
            }
            lassign $via_shapes($name) below above cut cuts extent
            lassign [$box getViaXY] x y
            dict for {layer corners} $extent {
                lassign $corners x0 y0 x1 y1
                set x0 [expr {$x0 + $x}]
                set y0 [expr {$y0 + $y}]
                set x1 [expr {$x1 + $x}]
                set y1 [expr {$y1 + $y}]
                if {$layer ne $cut} {
                    add_to_bins grid_${rail}_$layer $grid_bin [list $x0 $y0 $x1 $y1] $x0 $y0 $x1 $y1
                    continue
                }
                set owner ""
                foreach macro $macros {
                    lassign $macro macro_name mx0 my0 mx1 my1
                    if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} { set owner $macro_name }
                }
                set via_array([incr arrays]) [list $rail $cut $x0 $y0 $x1 $y1 $cuts $x $y $owner]
                set array_current($arrays) 0.0
                set array_shared($arrays) 0.0
                set array_rows($arrays) 0
                set margin [expr {max($reach($below), $reach($above))}]
                add_to_bins arrays_${rail}_$cut $grid_bin $arrays [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
            }
        }
    }

    set taps($rail) {}
    set terminal [$block findBTerm $rail]
    if {$terminal ne "NULL"} {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                add_to_bins grid_${rail}_$layer $grid_bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                lappend taps($rail) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set tap_layer($rail,$layer) 1
                set tap_current($rail,[llength $taps($rail)]) 0.0
            }
        }
    }
    if {![llength $taps($rail)]} { fail "$rail has no pins, so its taps are unknown" }

    # supply pins of cells and macros, read only where no grid shape holds a segment
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box xMin] > [$box xMax]} continue
        add_to_bins pins_$rail $pin_bin $iterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc pin_boxes {iterm} {
    global pin_cache
    if {[info exists pin_cache($iterm)]} { return $pin_cache($iterm) }
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    set owner [list [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "cell"}] [$inst getName]]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach part [$mpin getGeometry] {
            if {[$part getTechLayer] eq "NULL"} continue
            set corners {}
            foreach {x y} [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] {
                switch $orient {
                    R0 { lappend corners $x $y }
                    R90 { lappend corners [expr {-$y}] $x }
                    R180 { lappend corners [expr {-$x}] [expr {-$y}] }
                    R270 { lappend corners $y [expr {-$x}] }
                    MY { lappend corners [expr {-$x}] $y }
                    MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
                    MX { lappend corners $x [expr {-$y}] }
                    MXR90 { lappend corners $y $x }
                    default { fail "[$inst getName] has an unknown orientation $orient" }
                }
            }
            lassign $corners x0 y0 x1 y1
            lappend boxes [list [[$part getTechLayer] getName] [expr {min($x0, $x1) + $ox}] [expr {min($y0, $y1) + $oy}] \
                [expr {max($x0, $x1) + $ox}] [expr {max($y0, $y1) + $oy}] $owner]
        }
    }
    set pin_cache($iterm) $boxes
    return $boxes
}

# Grid and pin boxes that hold a point, as {x0 y0 x1 y1 owner}.
proc boxes_at {rail layer x y} {
    upvar #0 grid_${rail}_$layer grid pins_$rail pins
    set found {}
    set key [expr {$x / $::grid_bin}],[expr {$y / $::grid_bin}]
    if {[info exists grid($key)]} {
        foreach box $grid($key) {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found [list $x0 $y0 $x1 $y1 ""] }
        }
    }
    set key [expr {$x / $::pin_bin}],[expr {$y / $::pin_bin}]
    if {![info exists pins($key)]} { return $found }
    foreach iterm $pins($key) {
        foreach box [pin_boxes $iterm] {
            lassign $box pin_layer x0 y0 x1 y1 owner
            if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend found [list $x0 $y0 $x1 $y1 $owner]
            }
        }
    }
    return $found
}

# The widest grid box that holds both ends carries a segment, then the widest pin box. Where no single
# box does, the segment crosses from one shape into another, and the narrower of its two ends is taken.
# Returns {width owner}, or nothing where an end lies outside every shape.
proc segment_width {rail layer x0 y0 x1 y1} {
    upvar #0 grid_${rail}_$layer grid
    set along_x [expr {abs($x1 - $x0) > abs($y1 - $y0)}]
    set width 0
    set key [expr {$x0 / $::grid_bin}],[expr {$y0 / $::grid_bin}]
    if {[info exists grid($key)]} {
        foreach box $grid($key) {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx0 || $x0 > $bx1 || $y0 < $by0 || $y0 > $by1
                || $x1 < $bx0 || $x1 > $bx1 || $y1 < $by0 || $y1 > $by1} continue
            set across [expr {$along_x ? $by1 - $by0 : $bx1 - $bx0}]
            if {$across > $width} { set width $across }
        }
    }
    if {$width} { return [list $width ""] }

    set ends {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set widest 0
        set owner ""
        foreach box [boxes_at $rail $layer $x $y] {
            lassign $box bx0 by0 bx1 by1 box_owner
            set across [expr {$along_x ? $by1 - $by0 : $bx1 - $bx0}]
            if {$x0 >= $bx0 && $x0 <= $bx1 && $y0 >= $by0 && $y0 <= $by1
                && $x1 >= $bx0 && $x1 <= $bx1 && $y1 >= $by0 && $y1 <= $by1 && $across > $width} {
                set width $across
                set carrier $box_owner
            }
            if {$across > $widest} {
                set widest $across
                set owner $box_owner
            }
        }
        if {!$widest} { return {} }
        lappend ends [list $widest $owner]
    }
    if {$width} { return [list $width $carrier] }
    return [lindex [lsort -integer -index 0 $ends] 0]
}

# A record is {fraction kind layer current size x y owner balance}, the size being a width or a cut count
# and the balance what the node test said of a Metal1 segment.
proc keep_worst {group record} {
    global worst
    if {![info exists worst($group)] || [lindex $record 0] > [lindex $worst($group) 0]} { set worst($group) $record }
}

proc describe {record} {
    global limit units unit load
    lassign $record fraction kind layer current size x y owner balance
    set place "([format %.2f [expr {$x / double($units)}]], [format %.2f [expr {$y / double($units)}]])"
    if {$kind eq "rail"} {
        lassign $balance solver_fraction solver_current width imbalance rail_y west east rail_edges
        set rail_width [expr {$size / double($units)}]
        set text [format "%.3f mA on the %.3f um rail at y %.2f between its via stacks at x %.2f and %.2f, %.3f mA/um" \
            $current $rail_width $rail_y $west $east [expr {$current / $rail_width}]]
    } elseif {$kind eq "wire"} {
        set text [format "%.3f mA over %.3f um at %s, %.3f mA/um" $current [expr {$size / double($units)}] $place \
            [expr {$current * $units / $size}]]
    } else {
        set text [format "%.3f mA over %d cuts at %s, %.3f mA/cut" $current $size $place [expr {$current / $size}]]
    }
    append text [format ", %.1f %% of %s %s" [expr {100 * $fraction}] $limit($layer) $unit($layer)]
    if {[llength $owner]} { append text " at the pin of [lindex $owner 0] [lindex $owner 1]" }
    if {$kind eq "rail"} {
        append text [format "; judged on its rail's figure, because the solver's %.3f mA over %.3f um at %s (%.1f %%)\
            leaves a node %.4f mA out of balance; the solver's own rail edges in that span carry at most %.3f mA (%.1f %%)" \
            $solver_current [expr {$width / double($units)}] $place [expr {100 * $solver_fraction}] [expr {$imbalance * 1e3}] \
            [expr {$rail_edges * 1e3 * $load}] [expr {100 * $rail_edges * 1e3 * $load / $rail_width / $limit($layer)}]]
    } elseif {[llength $balance]} {
        lassign $balance rail_current imbalance
        append text [format "; a node is %.4f mA out of balance, but its rail's figure of %.3f mA is not lower" \
            [expr {$imbalance * 1e3}] $rail_current]
    }
    return $text
}

set over {}
set near {}
proc check {rail group record} {
    global over near
    set layer [lindex $record 2]
    keep_worst $rail,layer,$layer $record
    keep_worst all [concat $record $rail]
    if {$group ne ""} { keep_worst $rail,$group,$layer $record }
    if {[lindex $record 0] > 1.0} {
        lappend over [concat $record $rail]
    } elseif {[lindex $record 0] > 0.9} {
        lappend near [concat $record $rail]
    }
}

proc inside {x y box} {
    lassign $box - x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# currents, row by row
set problems {}
set relieved {}
set matched 0
proc read_currents {rail file} {
    global level reach cut_between limit via_array array_current array_shared array_rows taps tap_layer \
        tap_current missing problems units load rail_figure judged_on_rail judged_on_solver relieved matched
    set channel [open $file]
    gets $channel header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        fail "unknown header in $file: $header"
    }
    set segments 0
    set vias 0
    set shared 0
    set unmatched 0
    set judged_on_rail($rail) 0
    set judged_on_solver($rail) 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set key $rail,[join [lrange $fields 0 5] ,]
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        if {[catch {
            set x0 [expr {round($x0 * $units)}]
            set y0 [expr {round($y0 * $units)}]
            set x1 [expr {round($x1 * $units)}]
            set y1 [expr {round($y1 * $units)}]
            set current [expr {abs($current) * 1e3 * $load}]
        }] || ![info exists level($layer0)] || ![info exists level($layer1)]} {
            fail "unparsed line in $file: $line"
        }

        if {$layer0 eq $layer1} {
            incr segments
            if {![info exists limit($layer0)]} {
                incr missing($layer0)
                continue
            }
            set carrier [segment_width $rail $layer0 $x0 $y0 $x1 $y1]
            if {![llength $carrier]} {
                if {!$unmatched} {
                    set first [format "%s segment (%.3f, %.3f) to (%.3f, %.3f)" $layer0 [expr {$x0 / double($units)}] \
                        [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
                }
                incr unmatched
                continue
            }
            lassign $carrier width owner
            set fraction [expr {$current * $units / $width / $limit($layer0)}]
            set record [list $fraction wire $layer0 $current $width [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $owner {}]

            # At a node out of balance the solver's figure is no current of its own metal, so the rail's
            # figure judges the segment wherever it is the lower current.
            if {[info exists rail_figure($key)]} {
                incr matched
                lassign $rail_figure($key) solver imbalance figure rail_width rail_y west east rail_edges
                if {$figure < $solver} {
                    set rail_current [expr {$figure * 1e3 * $load}]
                    set record [list [expr {$rail_current / $rail_width / $limit($layer0)}] rail $layer0 $rail_current \
                        [expr {round($rail_width * $units)}] [lindex $record 5] [lindex $record 6] $owner \
                        [list $fraction $current $width $imbalance $rail_y $west $east $rail_edges]]
                    incr judged_on_rail($rail)
                    lappend relieved [concat $record $rail]
                } else {
                    lset record 8 [list [expr {$figure * 1e3 * $load}] $imbalance]
                    incr judged_on_solver($rail)
                }
            }
            check $rail [expr {[lindex $owner 0] eq "macro" ? "sram" : ""}] $record
            if {![info exists tap_layer($rail,$layer0)]} continue
            set index 0
            foreach tap $taps($rail) {
                incr index
                if {[lindex $tap 0] ne $layer0} continue
                set in0 [inside $x0 $y0 $tap]
                set in1 [inside $x1 $y1 $tap]
                if {!$in0 && !$in1} continue
                keep_worst $rail,tap,$index,$layer0 $record
                if {$in0 != $in1} { set tap_current($rail,$index) [expr {$tap_current($rail,$index) + $current}] }
            }
            continue
        }

        incr vias
        if {$level($layer0) > $level($layer1)} {
            lassign [list $layer1 $x1 $y1 $layer0 $x0 $y0] layer0 x0 y0 layer1 x1 y1
        }
        if {![info exists cut_between($layer0,$layer1)]} { fail "a via row joins $layer0 and $layer1, which no cut layer joins: $line" }
        set cut $cut_between($layer0,$layer1)
        upvar #0 arrays_${rail}_$cut bins
        set key [expr {$x0 / $::grid_bin}],[expr {$y0 / $::grid_bin}]
        set candidates {}
        if {[info exists bins($key)]} {
            foreach id $bins($key) {
                lassign $via_array($id) - - cx0 cy0 cx1 cy1
                set d0 [expr {max($cx0 - $x0, $x0 - $cx1, $cy0 - $y0, $y0 - $cy1, 0)}]
                set d1 [expr {max($cx0 - $x1, $x1 - $cx1, $cy0 - $y1, $y1 - $cy1, 0)}]
                if {$d0 <= $reach($layer0) && $d1 <= $reach($layer1)} { lappend candidates [list [expr {$d0 + $d1}] $id] }
            }
        }
        if {![llength $candidates]} {
            if {!$unmatched} {
                set first [format "%s row (%.3f, %.3f) to (%.3f, %.3f)" $cut [expr {$x0 / double($units)}] \
                    [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
            }
            incr unmatched
            continue
        }
        set candidates [lsort -integer -index 0 $candidates]
        set best [lindex $candidates 0 1]
        set array_current($best) [expr {$array_current($best) + $current}]
        incr array_rows($best)
        if {[llength $candidates] > 1} {
            incr shared
            foreach candidate [lrange $candidates 1 end] {
                set id [lindex $candidate 1]
                set array_shared($id) [expr {$array_shared($id) + $current}]
            }
        }
    }
    close $channel
    if {$segments + $vias == 0} { fail "$file holds no currents" }
    puts "DENSITY $rail rows: $segments segments, $vias via rows, $shared of them within reach of more than one array"
    puts "DENSITY $rail at nodes out of balance: $judged_on_rail($rail) Metal1 segments judged on their rail's figure,\
        $judged_on_solver($rail) on the solver's because the rail's is not lower"
    if {$unmatched} { lappend problems "$rail: $unmatched rows with no shape or via under them in the layout (first: $first)" }
}

foreach rail {VDD VSS} {
    set file $currents/$rail.current.csv
    if {![file exists $file]} { fail "no currents for $rail at $file" }
    read_currents $rail $file
}
if {$matched != [array size rail_figure]} {
    lappend problems "[expr {[array size rail_figure] - $matched}] rail figures in [file tail $rail_file] match no segment of the currents"
}
foreach layer [array names missing] {
    lappend problems "$missing($layer) segments on $layer, which has no limit in [file tail $limits_lef]"
}

# Each via row is taken by the nearest array. The bound counts a row in every array within its reach.
set idle [dict create]
foreach id [array names via_array] {
    lassign $via_array($id) rail cut x0 y0 x1 y1 cuts x y owner
    if {!$array_rows($id)} {
        dict incr idle $rail
        if {$array_shared($id) == 0.0} continue
    }
    if {![info exists limit($cut)]} {
        incr missing_cut($cut)
        continue
    }
    set current $array_current($id)
    set bound [expr {($current + $array_shared($id)) / $cuts / $limit($cut)}]
    if {![info exists bound_worst($rail)] || $bound > [lindex $bound_worst($rail) 0]} {
        set bound_worst($rail) [list $bound $cut $x $y]
    }
    if {!$array_rows($id)} continue
    set record [list [expr {$current / $cuts / $limit($cut)}] cut $cut $current $cuts $x $y \
        [expr {$owner eq "" ? "" : [list macro $owner]}] {}]
    check $rail [expr {$owner eq "" ? "" : "sram"}] $record
    set index 0
    foreach tap $taps($rail) {
        incr index
        lassign $tap pin_layer tx0 ty0 tx1 ty1
        if {$x1 < $tx0 || $x0 > $tx1 || $y1 < $ty0 || $y0 > $ty1} continue
        keep_worst $rail,tap,$index,$cut $record
        if {$cut_top($cut) eq $pin_layer} {
            set tap_current($rail,$index) [expr {$tap_current($rail,$index) + $current}]
        }
    }
}
foreach cut [array names missing_cut] {
    lappend problems "$missing_cut($cut) via arrays on $cut, which has no limit in [file tail $limits_lef]"
}
foreach rail {VDD VSS} {
    if {[dict exists $idle $rail]} {
        puts "DENSITY $rail: [dict get $idle $rail] via arrays with no row of their own in the currents"
    }
    if {[info exists bound_worst($rail)]} {
        lassign $bound_worst($rail) bound cut x y
        puts [format "DENSITY %s bound: with every shared via row counted in each array within its reach,\
            the worst array would be %s at (%.2f, %.2f), %.1f %% of its limit" \
            $rail $cut [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {100 * $bound}]]
    }
}

# report: taps and the stacks under them, SRAM pins, then each layer
foreach rail {VDD VSS} {
    set index 0
    foreach tap $taps($rail) {
        incr index
        lassign $tap layer x0 y0 x1 y1
        set place "([format %.2f [expr {($x0 + $x1) / 2.0 / $units}]], [format %.2f [expr {($y0 + $y1) / 2.0 / $units}]])"
        puts [format "DENSITY %s tap %d %s: %.3f mA leaves its %s pin, across its edge and down the vias under it" \
            $rail $index $place $tap_current($rail,$index) $layer]
        set found 0
        foreach layer $order {
            if {![info exists worst($rail,tap,$index,$layer)]} continue
            puts "DENSITY $rail tap $index $layer: [describe $worst($rail,tap,$index,$layer)]"
            incr found
        }
        if {!$found} { lappend problems "$rail tap $index $place: no segment or via of the currents touches it" }
    }
}
foreach rail {VDD VSS} {
    set found 0
    foreach layer $order {
        if {![info exists worst($rail,sram,$layer)]} continue
        puts "DENSITY $rail SRAM pins $layer: [describe $worst($rail,sram,$layer)]"
        incr found
    }
    if {[llength $macros] && !$found} { lappend problems "$rail: no currents at the SRAM supply pins" }
}
foreach rail {VDD VSS} {
    foreach layer $order {
        if {[info exists worst($rail,layer,$layer)]} {
            puts "DENSITY $rail $layer worst: [describe $worst($rail,layer,$layer)]"
        }
    }
}

# verdict
set relieved [lsort -real -decreasing -index {8 0} $relieved]
foreach rail {VDD VSS} {
    set listed [lsearch -all -inline -exact -index end $relieved $rail]
    foreach record [lrange $listed 0 24] { puts "DENSITY SECOND $rail [lindex $record 2] [describe $record]" }
    if {[llength $listed] > 25} { puts "DENSITY SECOND $rail and [expr {[llength $listed] - 25}] more" }
}
set near [lsort -real -decreasing -index 0 $near]
foreach record [lrange $near 0 49] { puts "DENSITY NEAR [lindex $record end] [lindex $record 2] [describe $record]" }
if {[llength $near] > 50} { puts "DENSITY NEAR and [expr {[llength $near] - 50}] more" }
set over [lsort -real -decreasing -index 0 $over]
foreach record [lrange $over 0 49] { puts "DENSITY OVER [lindex $record end] [lindex $record 2] [describe $record]" }
if {[llength $over] > 50} { puts "DENSITY OVER and [expr {[llength $over] - 50}] more" }
if {![info exists worst(all)]} { fail "no segment or via was checked" }
set record $worst(all)
puts "DENSITY worst: [lindex $record end] [lindex $record 2] [describe $record]"
foreach problem $problems { puts "DENSITY FAIL: $problem" }
if {[llength $over]} {
    set counts [dict create]
    foreach record $over { dict incr counts "[lindex $record end] [lindex $record 2]" }
    set parts {}
    dict for {name count} $counts { lappend parts "$name $count" }
    puts "DENSITY FAIL: [llength $over] segments or via arrays over their limit ([join $parts {, }])"
    exit 1
}
if {[llength $problems]} { exit 1 }
puts [format "DENSITY PASS: the %s workload at %s times its currents, worst at %.1f %% of its limit;\
    %d Metal1 segments at nodes out of balance judged on their rail's figure" \
    $workload $load [expr {100 * [lindex $worst(all) 0]}] [expr {$judged_on_rail(VDD) + $judged_on_rail(VSS)}]]
