set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

# region of every cell
source [file join [file dirname [info script]] cell_regions.tcl]
set regions [cell_regions]

# placed cell area by region: every flop outside the test access port becomes its scan twin
set test_registers {}
foreach cell [all_registers -cells -clock tck] { dict set test_registers [get_full_name $cell] 1 }
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL" && $twin ne $master && ![dict exists $test_registers [string map {\\ {}} [$inst getName]]]} {
        set width [expr {[$twin getWidth] / double($units)}]
    }
    set region [dict get $regions $inst]
    set placed [expr {$width * $height * (1 + $::env(PLACEMENT_REPAIR_GROWTH) / 100.0)}]
    if {[dict exists $area $region]} { set placed [expr {$placed + [dict get $area $region]}] }
    dict set area $region $placed
}

# macros with their halos
set halo_pin_side $::env(HALO_PIN_SIDE)
set halo_pinless $::env(HALO_PINLESS)
set line_buffer [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set rate_buffer [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set line_width [expr {[$line_buffer getWidth] / double($units) + 2 * $halo_pinless}]
set line_height [expr {[$line_buffer getHeight] / double($units) + $halo_pinless + $halo_pin_side}]
set rate_area [expr {([$rate_buffer getWidth] / double($units) + 2 * $halo_pinless) *
    ([$rate_buffer getHeight] / double($units) + $halo_pinless + $halo_pin_side)}]

# corridors and channels
# Corridor A, between rows 1 and 2, holds slices 0 and 1 side by side, each with its rate buffer in a
# half two line buffers wide. The centre channel between the halves runs from the north edge down to
# corridor B and holds the register port and the test controller, next to their pins and to the three
# slices, with the core clock trunk. Corridor B, under row 3, holds slice 2 and its rate buffer across
# both halves and the centre channel. The west channel takes the link input and the router, the east
# channel the pixel side, each over the full height. No channel is narrower than a routing channel. The
# west and centre ones are wider, since the link words and the register and shared wires for slice 2
# pass the rows of line buffers there.
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set minimum $::env(CHANNEL_MINIMUM)
set half_width [expr {2 * $line_width}]
set margin_x [snap $::env(CORE_MARGIN) $site_width]
set margin_y [snap $::env(CORE_MARGIN) $row_height]

# The corridors and channels are sized at the planned utilization, or, should the die then exceed
# the chip's allowance, at the lowest utilization in steps of 0.1% whose die stays within it.
set utilization $::env(FLOORPLAN_UTILIZATION)
while 1 {
    set free {}
    dict for {region placed} $area { dict set free $region [expr {$placed * 100.0 / $utilization}] }
    set corridor_a [snap [expr {(max([dict get $free slice_0], [dict get $free slice_1]) + $rate_area) / $half_width}] $row_height]
    set centre_height [expr {3 * $line_height + $corridor_a}]
    set centre_channel [snap [expr {max($::env(CHANNEL_CENTRE), [dict get $free centre] / $centre_height)}] $site_width]
    set inner_width [expr {2 * $half_width + $centre_channel}]
    set corridor_b [snap [expr {([dict get $free slice_2] + $rate_area) / $inner_width}] $row_height]
    set core_height [snap [expr {$centre_height + $corridor_b}] $row_height]
    set west_channel [snap [expr {max($::env(CHANNEL_WEST), [dict get $free west] / $core_height)}] $site_width]
    set east_channel [snap [expr {max($minimum, [dict get $free pixel] / $core_height)}] $site_width]
    set core_width [expr {$west_channel + $inner_width + $east_channel}]
    set die_area [expr {(2 * $margin_x + $core_width) * (2 * $margin_y + $core_height)}]
    if {$die_area <= $::env(OUTLINE_AREA)} break
    set utilization [expr {$utilization + 0.1}]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

# plan for the floorplan step
set ::env(CHANNEL_WEST) $west_channel
set ::env(CHANNEL_CENTRE) $centre_channel
set ::env(CHANNEL_EAST) $east_channel
set ::env(CORRIDOR_A) $corridor_a
set ::env(CORRIDOR_B) $corridor_b

dict for {region placed} $area {
    puts [format "outline: %-7s %9.0f um2 placed, %9.0f um2 free at %.1f%%" $region $placed [dict get $free $region] \
        $utilization]
}
puts [format "outline: channels west %.2f, centre %.2f, east %.2f um; halves %.2f um" \
    $west_channel $centre_channel $east_channel $half_width]
puts [format "outline: corridor A %.2f um, corridor B %.2f um between halos" $corridor_a $corridor_b]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
