#!/usr/bin/env tclsh
# usage: route_check.tcl TECH.lef ABSTRACT.lef ROUTED.def SESSION.log ROUTER_DRC.rpt TOP_DRC.rpt
lassign $argv tech_file lef_file def_file log_file router_report top_report
set block_instance u_block
set free_layer TopMetal2
set faults 0

proc fault {text} {
    incr ::faults
    puts "ROUTE FAIL: $text"
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

proc touches {a b} {
    lassign [overlap $a $b] x1 y1 x2 y2
    expr {$x1 <= $x2 && $y1 <= $y2}
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}
}

# layer widths and vias of the technology
set channel [open $tech_file]
set layer ""
set via ""
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    set key [string toupper [lindex $words 0]]
    if {$via ne ""} {
        switch -- $key {
            LAYER { set via_layer [lindex $words 1] }
            RECT { lappend vias($via) [list $via_layer {*}[lrange $words 1 4]] }
            END { set via "" }
        }
        continue
    }
    switch -- $key {
        LAYER { set layer [lindex $words 1] }
        WIDTH {
            if {$layer ne "" && [llength $words] == 2 && ![info exists widths($layer)]} {
                set widths($layer) [lindex $words 1]
            }
        }
        VIA { set via [lindex $words 1] }
        END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
}
close $channel

# pins of the abstract
set channel [open $lef_file]
set pin ""
set signal_pins {}
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
            set pin [lindex $words 1]
            set use($pin) SIGNAL
            set pin_shapes($pin) {}
        }
        USE { if {$pin ne ""} { set use($pin) [lindex $words 1] } }
        LAYER { set layer [lindex $words 1] }
        RECT { if {$pin ne ""} { lappend pin_shapes($pin) [list $layer {*}[lrange $words end-3 end]] } }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
        OBS { set pin "" }
    }
}
close $channel
foreach name [lsort [array names use]] {
    if {$use($name) ni {POWER GROUND}} { lappend signal_pins $name }
}

# DEF statements of a section, one list of words each
proc statements {channel section} {
    set result {}
    set statement ""
    while {[gets $channel line] >= 0} {
        if {[regexp "^\\s*END\\s+$section" $line]} { return $result }
        append statement " " $line
        if {![regexp {;\s*$} $line]} continue
        lappend result [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $statement]]
        set statement ""
    }
    error "no END $section"
}

set channel [open $def_file]
set units 0
set sections {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
    if {[regexp {^\s*(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;} $line -> section]} {
        dict set sections $section [statements $channel $section]
    }
}
close $channel
foreach section {COMPONENTS NETS SPECIALNETS} {
    if {![dict exists $sections $section]} {
        puts "ROUTE FAIL: no $section in $def_file"
        exit 1
    }
}

# block outline
set block ""
foreach words [dict get $sections COMPONENTS] {
    if {[lindex $words 1] ne $block_instance} continue
    set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER)$}]
    lassign [lrange $words $at+2 $at+3] block_x block_y
    set orientation [lindex $words $at+5]
    set block [list $block_x $block_y [expr {$block_x + round([lindex $size 0] * $units)}] \
        [expr {$block_y + round([lindex $size 1] * $units)}]]
}
if {$block eq ""} {
    puts "ROUTE FAIL: no placed $block_instance in $def_file"
    exit 1
}
if {$orientation ne "N"} {
    puts "ROUTE FAIL: $block_instance is placed $orientation, which this check does not read"
    exit 1
}

# wiring of the nets
# A path ends each wire half its width past its points unless a point gives its own extension, and
# after a via it goes on in the via's other metal layer.
proc wire {layer from to} {
    set half [expr {round($::widths($layer) * $::units / 2.0)}]
    lassign $from x1 y1 extension1
    lassign $to x2 y2 extension2
    if {$extension1 eq ""} { set extension1 $half }
    if {$extension2 eq ""} { set extension2 $half }
    if {$x1 == $x2} {
        if {$y1 > $y2} { lassign [list $y2 $y1 $extension2 $extension1] y1 y2 extension1 extension2 }
        return [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
    }
    if {$y1 != $y2} { error "diagonal wire on $layer" }
    if {$x1 > $x2} { lassign [list $x2 $x1 $extension2 $extension1] x1 x2 extension1 extension2 }
    list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]
}

proc route {words} {
    set shapes {}
    set layer ""
    set point ""
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -regexp -- $word {
            {^NEW$} {
                set layer [lindex $words [incr at]]
                set point ""
            }
            {^\($} {
                set close [lsearch -start $at $words )]
                lassign [lrange $words $at+1 $close-1] x y extension
                if {$point ne ""} {
                    if {$x eq "*"} { set x [lindex $point 0] }
                    if {$y eq "*"} { set y [lindex $point 1] }
                    if {$x != [lindex $point 0] || $y != [lindex $point 1]} {
                        lappend shapes [wire $layer $point [list $x $y $extension]]
                    }
                }
                set point [list $x $y $extension]
                set at $close
            }
            {^RECT$} {
                lassign [lrange $words $at+2 $at+5] x1 y1 x2 y2
                lassign $point x y
                lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                incr at 6
            }
            {^MASK$} { incr at }
            default {
                if {![info exists ::vias($word)]} { error "$word after [lrange $words $at-4 $at-1]" }
                lassign $point x y
                set metals {}
                foreach box $::vias($word) {
                    lassign $box via_layer x1 y1 x2 y2
                    lappend shapes [list $via_layer [expr {$x + round($x1 * $::units)}] [expr {$y + round($y1 * $::units)}] \
                        [expr {$x + round($x2 * $::units)}] [expr {$y + round($y2 * $::units)}]]
                    if {[info exists ::widths($via_layer)] && $via_layer ne $layer} { set metals $via_layer }
                }
                set layer $metals
            }
        }
    }
    return $shapes
}

set routed 0
set open_nets {}
set terminals {}
foreach words [dict get $sections NETS] {
    set name [lindex $words 1]
    set count 0
    set shapes {}
    for {set at 2} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word eq "(" } {
            lassign [lrange $words $at+1 $at+2] instance pin
            if {$instance eq $block_instance} { dict set terminals $pin $name }
            incr count
            incr at 3
        } elseif {$word eq "+" && [lindex $words $at+1] in {ROUTED FIXED COVER}} {
            set end [lsearch -start $at+2 -regexp $words {^[+;]$}]
            if {[catch {route [concat NEW [lrange $words $at+2 $end-1]]} result]} {
                fault "net $name: unparsed wiring: $result"
            } else {
                lappend shapes {*}$result
            }
            set at [expr {$end - 1}]
        }
    }
    set wiring($name) $shapes
    if {$count > 1 && [llength $shapes]} { incr routed }
    if {$count > 1 && ![llength $shapes]} { lappend open_nets $name }
}
foreach words [dict get $sections SPECIALNETS] {
    if {[lsearch -regexp $words {^(ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)$}] >= 0} {
        fault "special net [lindex $words 1] has wiring, which this check does not read"
    }
}
if {[llength $open_nets]} {
    fault "[llength $open_nets] nets without wiring, such as [lrange $open_nets 0 4]"
}

# pins reached, and nothing but TopMetal2 over the block
set reached 0
set free_length 0
foreach pin $signal_pins {
    if {![dict exists $terminals $pin]} {
        fault "$pin is on no net"
        continue
    }
    set net [dict get $terminals $pin]
    set boxes {}
    foreach shape $pin_shapes($pin) {
        lassign $shape layer x1 y1 x2 y2
        lappend boxes [list $layer [expr {[lindex $block 0] + round($x1 * $units)}] [expr {[lindex $block 1] + round($y1 * $units)}] \
            [expr {[lindex $block 0] + round($x2 * $units)}] [expr {[lindex $block 1] + round($y2 * $units)}]]
    }
    set pin_boxes($net) $boxes
    set touched 0
    foreach shape $wiring($net) {
        foreach box $boxes {
            if {[lindex $shape 0] eq [lindex $box 0] && [touches [lrange $shape 1 4] [lrange $box 1 4]]} { set touched 1 }
        }
    }
    if {$touched} {
        incr reached
    } else {
        fault "$pin is not reached by the wiring of net $net"
    }
}
foreach net [lsort [array names wiring]] {
    set over {}
    foreach shape $wiring($net) {
        set layer [lindex $shape 0]
        lassign [overlap [lrange $shape 1 4] $block] x1 y1 x2 y2
        if {$x1 >= $x2 || $y1 >= $y2} continue
        if {$layer eq $free_layer} {
            set free_length [expr {$free_length + max($x2 - $x1, $y2 - $y1)}]
            continue
        }
        set covered 0
        if {[info exists pin_boxes($net)]} {
            foreach box $pin_boxes($net) {
                if {[lindex $box 0] eq $layer && [inside [list $x1 $y1 $x2 $y2] [lrange $box 1 4]]} { set covered 1 }
            }
        }
        if {!$covered} { lappend over [list $layer [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]] }
    }
    if {[llength $over]} {
        set layers [lsort -unique [lmap shape $over { lindex $shape 0 }]]
        fault "net $net has [llength $over] shapes over the block on [join $layers {, }], the first at\
            ([lindex $over 0 1], [lindex $over 0 2]) um"
    }
}

# the session's own lines
if {![file exists $log_file]} {
    fault "no session log $log_file"
} else {
    set channel [open $log_file]
    set access ""
    set all_routed 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^ROUTE FAIL: (.*)$} $line -> text]} { fault "session: $text" }
        regexp {^ROUTE: access points on (\d+) of (\d+) block pins$} $line -> access pins
        if {$line eq "ROUTE: every net routed"} { set all_routed 1 }
    }
    close $channel
    if {$access eq ""} {
        fault "the session log gives no count of block pins with access points"
    } elseif {$access != [llength $signal_pins] || $pins != [llength $signal_pins]} {
        fault "access points on $access of $pins block pins, against [llength $signal_pins] signal pins in the abstract"
    }
    if {!$all_routed} { fault "the session log does not say that every net is routed" }
}

# markers of the router and of the check of the routed top
foreach {source report} [list "the router" $router_report "the check of the top" $top_report] {
    if {![file exists $report]} {
        fault "no report of $source: $report"
        continue
    }
    set channel [open $report]
    set markers 0
    set nets {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: } $line]} {
            incr markers
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            foreach word $sources { if {[regexp {^net:(.*)$} $word -> net]} { lappend nets $net } }
        } elseif {![regexp {^\s+bbox = } $line] && [string trim $line] ne ""} {
            fault "unparsed line in $report: $line"
        }
    }
    close $channel
    if {$markers} {
        fault "$markers DRC markers from $source, on nets [join [lsort -unique $nets] {, }]"
    }
}

if {$faults} {
    puts "ROUTE FAIL: $faults faults"
    exit 1
}
puts "ROUTE PASS: [llength $signal_pins] block pins reached, $routed nets routed, no DRC marker from the router or\
    the check of the top, no top wiring over the block below $free_layer ([expr {$free_length / double($units)}] um on it)"
