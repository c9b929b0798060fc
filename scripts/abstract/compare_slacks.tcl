#!/usr/bin/env tclsh
# usage: compare_slacks.tcl FOLDER SLOW.lib FAST.lib MODE
if {[llength $argv] != 4} {
    puts "ABSTRACT FAIL: usage: compare_slacks.tcl FOLDER SLOW.lib FAST.lib MODE"
    exit 1
}
lassign $argv folder slow_view fast_view mode
set share 0.02

# the functional mode's tables keep their names without the mode
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "ABSTRACT FAIL: $text"
}

proc read_table {file} {
    if {![file exists $file]} {
        puts "ABSTRACT FAIL: no $file"
        exit 1
    }
    set channel [open $file]
    set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
    close $channel
    return $rows
}

# ports whose timing groups in the view relate them to a clock, besides the clocks' own
proc view_ports {file} {
    set channel [open $file]
    set ports {}
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]*)"\)} $line -> pin]} continue
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type] &&
            $type ni {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
            dict set ports $pin 1
        }
    }
    close $channel
    return [dict keys $ports]
}

# the flat block: setup at the slow corner, hold at the fast one
set periods {}
set status {}
set flat {}
set abstract {}
foreach {check corner} {setup slow hold fast} {
    foreach row [read_table $folder/${prefix}flat_$corner.tsv] {
        switch -- [lindex $row 0] {
            clock { dict set periods [lindex $row 1] [lindex $row 2] }
            port {
                lassign $row - name direction state clock slack
                dict set status $name $check $state
                if {$state eq "timed"} { dict set flat $name $check [list $clock $slack] }
            }
        }
    }
    foreach row [read_table $folder/${prefix}wrapper_$corner.tsv] {
        lassign $row name direction state clock slack
        if {$state eq "timed"} { dict set abstract $name $check [list $clock $slack] }
    }
}

# every port timed by the flat block must be timed through the view, on the same clock and within
# a share of its period
set rows {}
dict for {name checks} $flat {
    dict for {check entry} $checks {
        lassign $entry clock flat_slack
        if {![dict exists $abstract $name $check]} {
            fault "$name $check: no path through the view"
            continue
        }
        lassign [dict get $abstract $name $check] view_clock view_slack
        if {$view_clock ne $clock} {
            fault "$name $check: on $view_clock in the view and on $clock in the flat block"
            continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        set bound [expr {$share * [dict get $periods $clock]}]
        lappend rows [list $name $clock $check $flat_slack $view_slack $difference $bound]
        if {abs($difference) > $bound} {
            fault [format "%s %s: %.3f ns in the view, %.3f ns flat, %+.3f ns apart, over %.3f ns" \
                $name $check $view_slack $flat_slack $difference $bound]
        }
    }
}

if {![llength $rows]} { fault "no port compared" }

# each clock of the mode must carry some compared port, or its arcs in the view go unchecked
dict for {clock period} $periods {
    if {[lsearch -exact -index 1 $rows $clock] < 0} { fault "$clock: no port compared on this clock" }
}

# and a port that only the view relates to a clock has no flat figure to be held to
set exceptions {}
foreach view [list $slow_view $fast_view] {
    foreach name [view_ports $view] {
        if {![dict exists $status $name]} {
            fault "$name is in [file tail $view] but not a port of the block"
        } elseif {[dict exists $flat $name]} {
            continue
        } elseif {"exception" in [dict values [dict get $status $name]]} {
            dict set exceptions $name 1
        } else {
            fault "$name: timed in [file tail $view] and untimed in the flat block"
        }
    }
}

# table, the ports nearest their bound first
puts [format "%-20s %-10s %-6s %9s %9s %11s %7s" port clock check flat view difference bound]
foreach row [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 5]) / [lindex $a 6] < abs([lindex $b 5]) / [lindex $b 6] ? -1 : 1}
}}} $rows] {
    lassign $row name clock check flat_slack view_slack difference bound
    puts [format "%-20s %-10s %-6s %9.3f %9.3f %+11.3f %7.3f" $name $clock $check $flat_slack $view_slack $difference $bound]
}
if {[dict size $exceptions]} {
    puts "not compared, bounded by a path delay exception in the flat block: [lsort -dictionary [dict keys $exceptions]]"
}

if {[llength $faults]} {
    puts "ABSTRACT FAIL: [llength $faults] of [llength $rows] port checks"
    exit 1
}
set label [expr {$mode eq "func" ? "" : "$mode mode, "}]
puts "ABSTRACT PASS: $label[dict size $flat] ports, [llength $rows] checks within [expr {round($share * 100)}]% of their clock periods"
