set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(ROUTE_WORK)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ROUTE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(ROUTE_LIBERTY)
read_verilog $::env(ROUTE_NETLIST)
link_design $::env(ROUTE_TOP)

# outline
# The block's corner sits on a whole number of sites and rows, so that its pins keep to the tracks
# of the top, which start at the die's corner as in the block.
set block_inst [[ord::get_db_block] findInst u_block]
set master [$block_inst getMaster]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set site [lsearch -inline -not [lmap lib [[ord::get_db] getLibs] { $lib findSite CoreSite }] NULL]
set block_width [expr {[$master getWidth] / double($units)}]
set block_height [expr {[$master getHeight] / double($units)}]
set margin_x [expr {$::env(ROUTE_MARGIN_SITES) * [$site getWidth] / double($units)}]
set margin_y [expr {$::env(ROUTE_MARGIN_ROWS) * [$site getHeight] / double($units)}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site CoreSite
source flow/tracks.tcl

# TopMetal2 is left to the chip by the block, and gets the kit's own pitch.
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# block and rows
place_macro -macro_name u_block -location [list $margin_x $margin_y] -orientation R0 -exact
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x $::env(ROUTE_HALO) -halo_width_y $::env(ROUTE_HALO)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# registers beside their pins
# Each register starts just outside the block edge, across from its pin, and detailed placement
# moves it to the nearest free sites.
set block_x1 [expr {round($margin_x * $units)}]
set block_y1 [expr {round($margin_y * $units)}]
set block_x2 [expr {$block_x1 + [$master getWidth]}]
set block_y2 [expr {$block_y1 + [$master getHeight]}]
set halo [expr {round($::env(ROUTE_HALO) * $units)}]
set row_height [$site getHeight]
foreach iterm [$block_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach register [$net getITerms] {
        set inst [$register getInst]
        if {$inst eq $block_inst} continue
        set width [[$inst getMaster] getWidth]
        if {[$box yMax] >= $block_y2} {
            set x [expr {$pin_x - $width / 2}]
            set y [expr {$block_y2 + $halo}]
        } elseif {[$box yMin] <= $block_y1} {
            set x [expr {$pin_x - $width / 2}]
            set y [expr {$block_y1 - $halo - $row_height}]
        } elseif {[$box xMax] >= $block_x2} {
            set x [expr {$block_x2 + $halo}]
            set y [expr {$pin_y - $row_height / 2}]
        } else {
            set x [expr {$block_x1 - $halo - $width}]
            set y [expr {$pin_y - $row_height / 2}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# ports for the registers' clock and reset, on the south edge
place_pin -pin_name clk -layer Metal2 -location [list [expr {$die_width / 2 - 10}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$die_width / 2 + 10}] 0] -force_to_die_boundary

# pin access and global route
source flow/routing_layers.tcl

# The router keeps no access points once one pin has none, so they are counted only after a clean run.
if {[catch {pin_access} message]} {
    puts "ROUTE FAIL: pin access: $message"
} else {
    set pins 0
    set accessed 0
    foreach iterm [$block_inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr pins
        if {[llength [$iterm getPrefAccessPoints]]} {
            incr accessed
        } else {
            puts "ROUTE FAIL: u_block/[[$iterm getMTerm] getName] has no access point"
        }
    }
    puts "ROUTE: access points on $accessed of $pins block pins"
}

if {[catch {global_route -congestion_report_file $work/congestion.rpt -congestion_iterations 30 -verbose} message]} {
    puts "ROUTE FAIL: global route: $message"
}

# detailed route
if {[catch {detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    puts "ROUTE FAIL: detailed route: $message"
}
write_def $work/routed.def

# open nets and the router's own check of the whole top
if {[design_is_routed]} {
    puts "ROUTE: every net routed"
} else {
    puts "ROUTE FAIL: the design has open nets"
}
drt::check_drc -output_file $work/top_drc.rpt
