set failures 0
set listed 0
proc check {condition message {key ""}} {
    global failures listed pending
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS  $message"
    } elseif {$key ne "" && [dict exists $pending $key]} {
        puts "MISS  $message (listed in signoff/pending as $key)"
        incr listed
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# misses that signoff/pending lists under this script's keys
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set rows [open $pending_file]
    foreach line [split [read $rows] \n] {
        if {[regexp {^(check_floorplan\.\S+)\s+\S} $line -> key]} { dict set pending $key 1 }
    }
    close $rows
}

# flow settings
set settings {}
set config [open [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config

# layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc area {box} { expr {max(0, [lindex $box 2] - [lindex $box 0]) * max(0, [lindex $box 3] - [lindex $box 1])} }
proc overlap {a b} {
    area [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
        [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

# outline: a rectangle, long side east to west, 1.5:1 to 2:1
set width [microns [$die dx]]
set height [microns [$die dy]]
check {$width / $height >= 1.5 && $width / $height <= 2.0} \
    [format "die %.2f x %.2f um, aspect %.2f, long side east to west" $width $height [expr {$width / $height}]]
check {$width * $height <= 7.0e6} [format "die area %.3f mm2, at most 7 mm2" [expr {$width * $height / 1e6}]]

# routing layers
check {[dict get $settings MAX_ROUTING_LAYER] eq "TopMetal1"} "top routing layer [dict get $settings MAX_ROUTING_LAYER]"
check {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2"} "lowest signal layer [dict get $settings MIN_ROUTING_LAYER]"
# signal wires above TopMetal1, read from the DEF's NETS section (a placed DEF has none)
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high_layers [$layer getName] }
}
set high_wires 0
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    foreach layer $high_layers {
        if {[regexp "\\m$layer\\M" $line]} { incr high_wires }
    }
}
close $channel
check {$high_wires == 0} "no signal wire above TopMetal1 ($high_wires found)"

# supply taps: five on TopMetal1 for each rail, at the four corners and the centre
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set taps {}
    if {$net ne "NULL"} {
        foreach terminal [$net getBTerms] {
            foreach pin [$terminal getBPins] {
                foreach box [$pin getBoxes] { lappend taps $box }
            }
        }
    }
    set layers [lsort -unique [lmap box $taps { [$box getTechLayer] getName }]]
    set places {}
    foreach box $taps {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set across [expr {abs($x - [$die xCenter]) < 0.1 * [$die dx] ? "centre" : ($x < [$die xCenter] ? "west" : "east")}]
        set up [expr {abs($y - [$die yCenter]) < 0.1 * [$die dy] ? "centre" : ($y < [$die yCenter] ? "south" : "north")}]
        lappend places $up-$across
    }
    check {[llength $taps] == 5 && $layers eq "TopMetal1" &&
        [lsort $places] eq {centre-centre north-east north-west south-east south-west}} \
        "$name taps: [llength $taps] on $layers at [lsort $places]"
}

# macros
# Slices 0 and 1 have line buffers 0 and 1 in row 1 (R0, pins down) and 2 and 3 in row 2 (MX, pins up)
# around corridor A, slice 0 in the west half. Slice 2 has all four in row 3 (R0) over corridor B, and
# rows 2 and 3 stand back to back. Each rate buffer is at the west end of its slice's corridor.
set grid [$tech getManufacturingGrid]
set halo_pin_side [dict get $settings HALO_PIN_SIDE]
set halo_pinless [dict get $settings HALO_PINLESS]
set slice_count [llength [lsearch -all -glob [lmap terminal [$block getBTerms] { $terminal getName }] {pix_valid*}]]
set macros {}
set keepouts {}
set line_buffers {}
set rate_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set location [$inst getLocation]
    check {$orientation in {R0 MX}} "$name orientation $orientation"
    check {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0} "$name on the manufacturing grid"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] &&
        [$box yMax] <= [$core yMax]} "$name inside the core"
    set below [expr {$orientation eq "R0" ? $halo_pin_side : $halo_pinless}]
    set above [expr {$orientation eq "R0" ? $halo_pinless : $halo_pin_side}]
    lappend keepouts [list [microns [expr {[$box xMin] - $halo_pinless * $units}]] [microns [expr {[$box yMin] - $below * $units}]] \
        [microns [expr {[$box xMax] + $halo_pinless * $units}]] [microns [expr {[$box yMax] + $above * $units}]]]
    if {[regexp {gen_slice\[(\d+)\].*gen_line\[(\d+)\]} $name -> slice line]} {
        set planned [expr {$slice < 2 && $line >= 2 ? "MX" : "R0"}]
        check {$orientation eq $planned} "$name pins face the corridor of slice $slice ($orientation, planned $planned)"
        dict set line_buffers $slice $line $box
    } elseif {[regexp {gen_slice\[(\d+)\]} $name -> slice]} {
        dict set rate_buffers $slice $box
    }
}
set line_count [llength [concat {*}[dict values [dict map {slice lines} $line_buffers { dict keys $lines }]]]]
set complete [expr {$slice_count == 3 && $line_count == 12 && [dict size $rate_buffers] == 3}]
check {$complete && [llength $macros] == 15} "$slice_count slices, $line_count line buffers, [llength $macros] macros"
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            check 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# rows and corridors
set halves {}
if {$complete} {
    proc line_box {slice line} { upvar line_buffers line_buffers; dict get $line_buffers $slice $line }
    set row_1 [lmap slice {0 1} { [line_box $slice 0] yMin }]
    set row_2 [lmap slice {0 1} { [line_box $slice 2] yMin }]
    set row_3 [lmap line {0 1 2 3} { [line_box 2 $line] yMin }]
    check {[llength [lsort -unique [concat $row_1 [lmap slice {0 1} { [line_box $slice 1] yMin }]]]] == 1 &&
        [llength [lsort -unique [concat $row_2 [lmap slice {0 1} { [line_box $slice 3] yMin }]]]] == 1 &&
        [llength [lsort -unique $row_3]] == 1} "line buffers in three rows"
    set row_1 [lindex $row_1 0]
    set row_2 [lindex $row_2 0]
    set row_3 [lindex $row_3 0]
    set height [[line_box 0 0] getDY]
    check {$row_1 > $row_2 && $row_2 > $row_3 && $row_2 - ($row_3 + $height) <= 2 * $halo_pinless * $units + $grid} \
        "corridor A between rows 1 and 2, rows 2 and 3 back to back, corridor B under row 3"
    foreach slice {0 1} {
        dict set halves $slice [list [[line_box $slice 0] xMin] [[line_box $slice 1] xMax]]
    }
    check {[[line_box 0 1] xMax] < [[line_box 1 0] xMin] && [[line_box 2 0] xMin] == [[line_box 0 0] xMin] &&
        [[line_box 2 3] xMax] == [[line_box 1 1] xMax]} "slice 0 in the west half, slice 1 in the east half"
    set corridors [dict create \
        0 [list [lindex [dict get $halves 0] 0] [expr {$row_2 + $height}] [lindex [dict get $halves 0] 1] $row_1] \
        1 [list [lindex [dict get $halves 1] 0] [expr {$row_2 + $height}] [lindex [dict get $halves 1] 1] $row_1] \
        2 [list [lindex [dict get $halves 0] 0] [$core yMin] [lindex [dict get $halves 1] 1] $row_3]]
    dict for {slice box} $rate_buffers {
        lassign [dict get $corridors $slice] left bottom right top
        check {abs([$box xMin] - $left) < 2 * $halo_pinless * $units && [$box yMin] > $bottom && [$box yMax] < $top} \
            "[format gen_slice\[%d\].u_slice.u_input.u_rate_buffer.u_macro $slice] at the west end of its corridor"
    }
} else {
    check 0 "rows and corridors not measured: the macros are not all placed"
}

# keep-outs: no cell in a halo, 5 um on pinless sides and 10 um on the pin side
set intruders 0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cell [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend cells $cell
    foreach keepout $keepouts {
        if {[overlap $cell $keepout] > 0} { incr intruders }
    }
}
check {$intruders == 0} "halos clear of cells ($intruders cells inside)"

# utilization: cell area over the core less the macros and their halos, overall and by region
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set regions {}
if {$complete} {
    lassign $core_box left bottom right top
    set west [microns [expr {[lindex [dict get $halves 0] 0] - $halo_pinless * $units}]]
    set west_end [microns [expr {[lindex [dict get $halves 0] 1] + $halo_pinless * $units}]]
    set east_start [microns [expr {[lindex [dict get $halves 1] 0] - $halo_pinless * $units}]]
    set east [microns [expr {[lindex [dict get $halves 1] 1] + $halo_pinless * $units}]]
    set corridor_b [microns [expr {$row_3 - $halo_pin_side * $units}]]
    set corridor_a_bottom [microns [expr {$row_2 + $height + $halo_pin_side * $units}]]
    set corridor_a_top [microns [expr {$row_1 - $halo_pin_side * $units}]]
    set regions [dict create \
        "west channel" [list $left $bottom $west $top] \
        "east channel" [list $east $bottom $right $top] \
        "centre channel" [list $west_end $corridor_b $east_start $top] \
        "corridor A west" [list $west $corridor_a_bottom $west_end $corridor_a_top] \
        "corridor A east" [list $east_start $corridor_a_bottom $east $corridor_a_top] \
        "corridor B" [list $west $bottom $east $corridor_b] \
        core $core_box]
} else {
    check 0 "regions and utilization not measured: the macros are not all placed"
}
set target [dict get $settings FLOORPLAN_UTILIZATION]
dict for {region box} $regions {
    set free [area $box]
    foreach keepout $keepouts { set free [expr {$free - [overlap $box $keepout]}] }
    set used 0.0
    foreach cell $cells { set used [expr {$used + [overlap $box $cell]}] }
    set share [expr {100.0 * $used / $free}]
    if {$region eq "core"} {
        check {abs($share - $target) <= 3.0} [format "utilization %.1f%% of %.0f um2 free, target %s%%" $share $free $target] \
            check_floorplan.utilization
    } else {
        check {$share <= 80.0} [format "%s: %.1f%% of %.0f um2 free" $region $share $free]
    }
}

# pins by side: link west; pixel streams and their clock and reset east; the rest north, with
# core_clk over the centre channel
set sides {}
set misplaced 0
foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} continue
    set side unplaced
    foreach pin [$terminal getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } \
        elseif {[$box yMax] >= [$die yMax]} { set side north } elseif {[$box yMin] <= [$die yMin]} { set side south }
    }
    set expected north
    if {[string match link_* $name]} { set expected west }
    if {[string match pix_* $name] || $name in {pixel_clk pixel_rst_n}} { set expected east }
    if {$side ne $expected} {
        check 0 "$name on the $side side, planned $expected"
        incr misplaced
    }
    dict lappend sides $side $name
    if {$name eq "core_clk" && $complete} {
        set x [microns [[$terminal getBBox] xCenter]]
        check {$x > $west_end && $x < $east_start} [format "core_clk at x %.1f um over the centre channel" $x]
    }
}
dict for {side names} $sides { puts "      [llength $names] pins $side" }
check {$misplaced == 0} "every port on its planned side ($misplaced not)"

if {$failures} {
    puts "check_floorplan: $failures failed"
} elseif {$listed} {
    puts "check_floorplan: no other failure, $listed missed and listed in signoff/pending"
} else {
    puts "check_floorplan: all passed"
}
exit [expr {$failures ? 1 : 0}]
