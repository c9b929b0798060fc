#!/usr/bin/env tclsh
# usage: scale_arc.tcl VIEW.lib COPY.lib PORT TIMING_TYPE FACTOR
lassign $argv view copy port timing_type factor

set source [open $view]
set lines [split [read $source] \n]
close $source

set output {}
set in_pin 0
set group {}
set depth 0
set scaled 0
foreach line $lines {
    if {![llength $group] && [regexp {^\s*pin\("([^"]*)"\)} $line -> name]} { set in_pin [expr {$name eq $port}] }
    if {!$in_pin || (![llength $group] && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line])} {
        lappend output $line
        continue
    }

    # one timing group, scaled if it is the arc
    lappend group $line
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth > 0} continue
    if {[lsearch -regexp $group "timing_type\\s*:\\s*$timing_type\\s*;"] >= 0} {
        set group [lmap entry $group {
            if {[regexp {^\s*(values\(|")} $entry]} {
                regsub -all {\-?\d+(\.\d+)?(e-?\d+)?} $entry {[format %.5g [expr {\0 * $factor}]]} entry
                subst -nobackslashes -novariables $entry
            } else {
                set entry
            }
        }]
        incr scaled
    }
    lappend output {*}$group
    set group {}
}

# A clock-to-output arc comes as two groups, with and without a condition, and both are scaled.
if {!$scaled} {
    puts stderr "scale_arc: no $timing_type arc at $port in $view"
    exit 1
}
set channel [open $copy w]
puts -nonewline $channel [join $output \n]
close $channel
puts "scale_arc: $port $timing_type times $factor in $copy[expr {$scaled > 1 ? ", $scaled timing groups" : ""}]"
