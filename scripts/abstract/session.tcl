# views of sign-off's corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
    slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc read_corner_libraries {corner args} {
    lassign [dict get $::corner_views $corner] name cell_view macro_view
    read_liberty {*}$args $::platform/lib/$cell_view.lib
    foreach macro $::macros { read_liberty {*}$args $::kit/sg13g2_sram/lib/${macro}_$macro_view.lib }
}

# The layout names its hierarchy with /, so a SPEF with another divider would match none of its nets.
proc read_corner_parasitics {spef} {
    if {![file exists $spef]} { error "no parasitics: $spef" }
    set channel [open $spef]
    set divider ""
    while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $channel
    if {$divider ne "/"} { error "$spef: divider '$divider', against the layout's /" }
    read_spef $spef

    # A driver with a load and no parasitics means that the file is of another layout.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $report \n] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "$spef: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 2], so it is not of this layout"
    }
}

# A view is committed, so the writer's own banner gives way to a line naming the target.
proc replace_banner {file comment start} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set at [regexp -indices -line -inline $start $text]
    if {![llength $at]} { error "$file: no line matches $start" }
    set channel [open $file w]
    puts -nonewline $channel "$comment\n[string range $text [lindex $at 0 0] end]"
    close $channel
}
