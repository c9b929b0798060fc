set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]

proc cells_named {patterns} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# A fence holds its cells at the placement density, and is at least two of the widest cells across so
# that legalization can shift them along a row. No other cell may enter it.
proc fence {name cells edge bottom top} {
    set area 0.0
    set widest 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set widest [expr {max($widest, [$master getWidth])}]
    }
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set width [expr {max($area / $::env(PLACE_DENSITY) / ($top - $bottom), 2 * $widest)}]
    set width [expr {int(ceil($width / [$site getWidth])) * [$site getWidth]}]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$edge - $width}] $bottom $edge $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts [format "placement: %s holds %d cells in %.2f um" $name [llength $cells] \
        [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return [expr {$edge - $width}]
}

# corridors
# A slice's corridor spans its line buffers and runs from those with pins up below it, or the core's
# bottom edge, to those with pins down above it.
set halo_pin_side [expr {$::env(HALO_PIN_SIDE) * $units}]
set halo_pinless [expr {$::env(HALO_PINLESS) * $units}]
foreach inst [cells_named {*.u_line_buffer.u_macro}] {
    regexp {gen_slice\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> slice
    set box [$inst getBBox]
    dict lappend west_end $slice [expr {[$box xMin] - $halo_pinless}]
    dict lappend east_end $slice [expr {[$box xMax] + $halo_pinless}]
    dict lappend bottom $slice [$core yMin]
    if {[$inst getOrient] eq "MX"} {
        dict lappend bottom $slice [expr {[$box yMax] + $halo_pin_side}]
    } else {
        dict lappend top $slice [expr {[$box yMin] - $halo_pin_side}]
    }
}
foreach slice [dict keys $west_end] {
    dict set corridor $slice [list [tcl::mathfunc::min {*}[dict get $west_end $slice]] \
        [tcl::mathfunc::max {*}[dict get $bottom $slice]] [tcl::mathfunc::max {*}[dict get $east_end $slice]] \
        [tcl::mathfunc::min {*}[dict get $top $slice]]]
}

# fences from the data flow of the output FIFOs
# Each write side, with the FIFO storage, stays at the east end of its slice's corridor. The pixel side
# (each read side with its synchronizers and output registers, the pixel reset synchronizer and the
# pixel clock multiplexer) stays in a strip along the east edge next to the pixel pins, so that the pixel
# clock tree stays in the east channel. Only registers and instantiated cells carry names, and the gates
# between them settle beside the fences.
dict for {slice box} $corridor {
    lassign $box left lower right upper
    set fence_left [fence write_side_$slice [cells_named [list "gen_slice\\\[$slice\\\].u_slice.u_output.u_fifo_write.*"]] \
        [expr {$right - $halo_pinless}] $lower $upper]
    dict set corridor $slice [list $left $lower $fence_left $upper]
}
fence pixel_side [cells_named {*.u_output.u_fifo_read.* u_pixel_reset.* u_pixel_clock_mux.*}] \
    [$core xMax] [$core yMin] [$core yMax]

# test access port
# The TAP's registers and its reset synchronizer stay at the north end of the centre channel, beside
# their pins. In shift mode trst_n reaches the tdo register through the reset bypass and must be
# released within half a tck period of that register's falling edge, 4 ns after the test ports' 16 ns
# budget. Left free, the placer took the TAP and its reset's bypass to the west edge, 1.6 mm from
# their pins. The channel is the gap between line buffers under the core clock pin.
set clock_box [[$block findBTerm core_clk] getBBox]
set channel_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set channel_left [$core xMin]
set channel_right [$core xMax]
foreach inst [cells_named {*.u_line_buffer.u_macro}] {
    set box [$inst getBBox]
    if {[$box xMax] <= $channel_x} { set channel_left [expr {max($channel_left, [$box xMax] + $halo_pinless)}] }
    if {[$box xMin] >= $channel_x} { set channel_right [expr {min($channel_right, [$box xMin] - $halo_pinless)}] }
}
set test_cells [cells_named {u_test.* u_tap_reset.*}]
# the bypass multiplexer behind the synchronizer has no name of its own: it is the synchronizer's load
foreach inst [cells_named {u_tap_reset.*}] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && ![string match u_* [$cell getName]] && [lsearch -exact $test_cells $cell] < 0} {
                lappend test_cells $cell
            }
        }
    }
}
set test_area 0.0
foreach inst $test_cells {
    set master [$inst getMaster]
    set test_area [expr {$test_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set test_height [expr {int(ceil($test_area / $::env(PLACE_DENSITY) / ($channel_right - $channel_left) / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block test_side]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $channel_left [expr {[$core yMax] - $test_height}] $channel_right [$core yMax]
set group [odb::dbGroup_create $region test_side]
foreach inst $test_cells { $group addInst $inst }
puts [format "placement: test_side holds %d cells in %.2f by %.2f um" [llength $test_cells] \
    [expr {($channel_right - $channel_left) / double($units)}] [expr {$test_height / double($units)}]]

# slice fences for global placement
# The placer otherwise spills each slice across the rows of line buffers into the other corridor, and
# those rows leave few tracks between corridors A and B. These fences hold each slice in its own
# corridor through global placement only, since no other cell may enter a fence and the repairs after
# it need room for their buffers; each ends at its write side's fence, as fences must not overlap.
source [file join [file dirname [info script]] cell_regions.tcl]
set members {}
dict for {inst region} [cell_regions] {
    if {[string match slice_* $region] && [$inst getGroup] eq "NULL"} { dict lappend members $region $inst }
}
dict for {slice box} $corridor {
    set region [odb::dbRegion_create $block slice_$slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region slice_$slice]
    foreach inst [dict get $members slice_$slice] { $group addInst $inst }
    puts "placement: slice_$slice held in its corridor with [llength [dict get $members slice_$slice]] cells"
}
