source scripts/abstract/session.tcl
set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set side $::env(ABSTRACT_SIDE)

# ports of the flat block, with their clocks and budgets
set clocks {}
set ports {}
set timed {}
set channel [open $::env(ABSTRACT_PORTS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock { lappend clocks [lindex $fields 1] }
        port {
            lassign $fields - name direction status clock slack time
            lappend ports $name $direction
            if {$status eq "timed"} { dict set timed $name [list $direction $clock $time] }
        }
    }
}
close $channel

# widths of buses
set widths {}
foreach {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    } else {
        dict set widths $name 0
    }
}

# The wrapper has a register on every timed port, on the port's clock, and inputs are driven through
# the buffer that the constraints name as the driving cell. The registers take their clock behind a
# buffer, so that the clock port's driver sees the block pin alone, as in the block's constraints.
# Other inputs are tied low, other outputs left open.
proc instance_name {kind port} { return ${kind}_[string map {[ _ ] {}} $port] }
set verilog {}
lappend verilog "module hawkfish_dsc_wrapper ([join [concat $clocks stimulus] {, }]);"
foreach clock [concat $clocks stimulus] { lappend verilog "  input $clock;" }
lappend verilog "  wire high;"
dict for {bus width} $widths {
    if {$bus in $clocks} continue
    lappend verilog [expr {$width ? "  wire \[[expr {$width - 1}]:0\] $bus;" : "  wire $bus;"}]
}
lappend verilog "  sg13g2_tiehi tie_high (.L_HI(high));"
foreach clock $clocks {
    lappend verilog "  wire ${clock}_registers;"
    lappend verilog "  sg13g2_buf_1 [instance_name tap $clock] (.A($clock), .X(${clock}_registers));"
}
set connections [lmap bus [dict keys $widths] { string cat "." $bus "(" $bus ")" }]
lappend verilog "  hawkfish_dsc u_block ([join $connections {, }]);"
foreach {name direction} $ports {
    if {$name in $clocks} continue
    if {[dict exists $timed $name]} {
        lassign [dict get $timed $name] direction clock
        if {$direction eq "input"} {
            set driven [instance_name launched $name]
            lappend verilog "  wire $driven;"
            lappend verilog "  sg13g2_dfrbpq_1 [instance_name launch $name] (.CLK(${clock}_registers), .D(stimulus), .RESET_B(high), .Q($driven));"
            lappend verilog "  sg13g2_buf_2 [instance_name drive $name] (.A($driven), .X($name));"
        } else {
            lappend verilog "  sg13g2_dfrbpq_1 [instance_name capture $name] (.CLK(${clock}_registers), .D($name), .RESET_B(high), .Q());"
        }
    } elseif {$direction eq "input"} {
        lappend verilog "  sg13g2_tielo [instance_name tie $name] (.L_LO($name));"
    }
}
lappend verilog "endmodule"
set channel [open $::env(ABSTRACT_WRAPPER) w]
puts $channel [join $verilog \n]
close $channel

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT_LEF)
read_liberty $platform/lib/[lindex [dict get $corner_views $corner] 1].lib
read_liberty $::env(ABSTRACT_LIBERTY)
read_verilog $::env(ABSTRACT_WRAPPER)
link_design hawkfish_dsc_wrapper

# The block's clocks and uncertainty, without derates, which the view holds already. The clocks reach
# the block pins at the edge, and the drivers and loads at its ports are those of its constraints.
read_sdc constraints/[dict get {func functional_clocks shift scan_clocks} $mode].sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports $clocks]
set_load 0.020 [get_nets [lmap {name entry} $timed { if {[lindex $entry 0] ne "output"} continue; set name }]]

# The launch register's clock is delayed so that its data reaches the block pin when the budget
# brings it to the flat port, and the capture register's so that it asks for the output at the time
# that the budget asks for it at the flat port.
set registers [get_pins -of_objects [get_cells {launch_* capture_*}] -filter "direction == input && name == CLK"]
set_clock_latency 0 $registers

# The shift view relates each reset to all four stagger groups, and the flat block bounds the paths
# between groups by an exception that the wrapper lacks, so a pin takes the worst path on the port's
# own clock, and only where there is none the worst on any clock.
proc worst_end {pin clock} {
    set ends [find_timing_paths -to $pin -path_delay $::side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {[get_name [get_property $end endpoint_clock]] eq $clock} { return $end }
    }
    lindex $ends 0
}
set latencies {}
dict for {name entry} $timed {
    lassign $entry direction clock time
    if {$direction eq "input"} {
        set end [worst_end [get_pins u_block/$name] $clock]
        if {$end eq ""} continue
        dict set latencies [instance_name launch $name] [expr {$time - [get_property $end arrival]}]
    } else {
        set end [worst_end [get_pins [instance_name capture $name]/D] $clock]
        if {$end eq ""} continue
        dict set latencies [instance_name capture $name] [expr {$time - [get_property $end required]}]
    }
}
dict for {register latency} $latencies {
    set_clock_latency $latency [get_pins $register/CLK]
}

# slack at each block pin
set channel [open $::env(ABSTRACT_SLACKS) w]
dict for {name entry} $timed {
    lassign $entry direction clock
    set pin [expr {$direction eq "input" ? "u_block/$name" : "[instance_name capture $name]/D"}]
    set end [worst_end [get_pins $pin] $clock]
    if {$end eq ""} {
        puts $channel [join [list $name $direction missing] \t]
        continue
    }
    puts $channel [join [list $name $direction timed [get_name [get_property $end endpoint_clock]] \
        [get_property $end slack]] \t]
}
close $channel
