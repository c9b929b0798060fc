# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1 fed from the TopMetal1 straps above them, dense Metal5 straps across
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
# The ring's Metal5 sides are wider than its TopMetal1 sides, since a corner tap's current runs
# along Metal5 alone to the first strap.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {7.0 5.0} -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The Metal5 straps run midway between rails, because a strap over a rail would block the via stacks
# from that rail up to TopMetal1. At 2.6 um they keep the 0.24 um wide-metal spacing to the Metal5 pads
# of those stacks, which stand 0.09 um proud of the rails; 2.8 um broke it at every stack.
add_pdn_stripe -grid core -layer Metal5 -width 2.6 -pitch 15.12 -offset 1.89 -extend_to_core_ring

# Near the taps the current spreads sideways, and the Metal1 rails carry their share of it in parallel
# with Metal5. There a strap takes every gap between rails: 151.2 um around the centre tap and 75.6 um
# along the north and south core edges next to the corner taps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($units)}]
set tap_y [expr {(([$die yMin] + [$die yMax]) / 2 - [$core yMin]) / double($units)}]
foreach {band_start band_pairs} [list 0.0 5 [expr {$tap_y - 75.6}] 10 [expr {$core_height - 75.6}] 5] {
    set offset [expr {5.67 + 15.12 * max(0, ceil(($band_start - 5.67) / 15.12))}]
    set band_pairs [expr {min($band_pairs, int(($core_height - 3.78 - $offset) / 15.12))}]
    add_pdn_stripe -grid core -layer Metal5 -width 2.6 -pitch 15.12 -offset [format %.2f $offset] \
        -number_of_straps $band_pairs -extend_to_core_ring
}

add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 37.8 -extend_to_core_ring
# A stack as wide as the strap closes every vertical Metal2 and Metal4 track under it, and global
# routing then overflowed along each strap (runs 14 to 21). Four cuts a layer carry a rail's share of
# the current many times over.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: the Metal5 straps pass over each macro and take its Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}
