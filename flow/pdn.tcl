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
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The Metal5 straps run midway between rails, because a strap over a rail would block the via stacks
# from that rail up to TopMetal1. At 2.6 um they keep the 0.24 um wide-metal spacing to the Metal5 pads
# of those stacks, which stand 0.09 um proud of the rails; 2.8 um broke it at every stack.
add_pdn_stripe -grid core -layer Metal5 -width 2.6 -pitch 22.68 -offset 1.89 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 37.8 -extend_to_core_ring
# A stack as wide as the strap closes every vertical Metal2 and Metal4 track under it, and global
# routing then overflowed along each strap (runs 14 to 21). Four cuts a layer carry a rail's share of
# the current many times over.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: the Metal5 straps pass over each macro and take its Metal4 supply pins
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}
