source scripts/abstract/session.tcl
set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set side $::env(ABSTRACT_SIDE)
set spef $::env(ABSTRACT_SIGNOFF_SPEF)/[lindex [dict get $corner_views $corner] 0].spef

# the routed block as sign-off times it
read_corner_libraries $corner
read_db $::env(ABSTRACT_ODB)
read_corner_parasitics $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The port budgets asked for clock arrivals before set_load, and the timer keeps the nets' reduced
# models from then, so the parasitics are read again as sign-off does.
read_corner_parasitics $spef

set channel [open $::env(ABSTRACT_PORTS) w]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        dict set clock_ports $port 1
        puts $channel [join [list clock [get_name $clock] [get_property $clock period] $port] \t]
    }
}

# Each port gets its worst path against its budget. Paths under a path delay exception keep the
# exception's bound, not the budget, so they are kept apart. In shift the resets are excepted only
# between stagger groups, and an excepted path can be the worst to every register, so a port that
# shows exceptions alone is searched again with a rise and a fall from each clock at every endpoint.
set endpoint_counts [list 1 [expr {2 * [llength [all_clocks]]}]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[dict exists $clock_ports $name]} {
        puts $channel [join [list port $name $direction clock] \t]
        continue
    }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set status untimed
    foreach count $endpoint_counts {
        set ends [find_timing_paths $through $port -path_delay $side -group_path_count 10000 -endpoint_path_count $count \
            -sort_by_slack]
        foreach end $ends {
            if {[$end is_unconstrained]} continue
            if {[$end is_path_delay]} {
                set status exception
                continue
            }
            set status timed
            break
        }
        if {$status ne "exception"} break
    }
    if {$status ne "timed"} {
        puts $channel [join [list port $name $direction $status] \t]
        continue
    }

    # the arrival that the budget gives at an input, the time that it asks for at an output
    if {$direction eq "input"} {
        set clock [get_name [get_property $end startpoint_clock]]
        set time [get_property [lindex [get_property $end points] 0] arrival]
    } else {
        set clock [get_name [get_property $end endpoint_clock]]
        set time [get_property $end required]
    }
    puts $channel [join [list port $name $direction timed $clock [get_property $end slack] $time \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}
close $channel
