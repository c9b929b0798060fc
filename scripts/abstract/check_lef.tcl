#!/usr/bin/env tclsh
# usage: check_lef.tcl LAYOUT.def ABSTRACT.lef
lassign $argv def_file lef_file
set supply_layer TopMetal1
set supply_taps 5
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "LEF FAIL: $text"
}

# DEF orientations as the transform of an offset from the pin's place
proc orient {orientation x y} {
    switch -- $orientation {
        N { list $x $y }
        W { list [expr {-$y}] $x }
        S { list [expr {-$x}] [expr {-$y}] }
        E { list $y [expr {-$x}] }
        FN { list [expr {-$x}] $y }
        FS { list $x [expr {-$y}] }
        FW { list $y $x }
        FE { list [expr {-$y}] [expr {-$x}] }
        default { error "unknown orientation $orientation" }
    }
}

proc box {layer x1 y1 x2 y2} {
    list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# pins of the layout
set channel [open $def_file]
set units 0
set statement ""
set in_pins 0
while {[gets $channel line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> die_x1 die_y1 die_x2 die_y2]} continue
        if {[regexp {^\s*PINS\s+\d+} $line]} { set in_pins 1 }
        continue
    }
    if {[regexp {^\s*END\s+PINS} $line]} break
    append statement " " $line
    if {![regexp {;\s*$} $line]} continue

    set words [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set statement ""
    set name [lindex $words 1]
    set ports {}
    set shapes {}
    set direction ""
    for {set at 2} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word ne "+"} continue
        set key [lindex $words [incr at]]
        switch -- $key {
            DIRECTION { set direction [lindex $words [incr at]] }
            PORT {
                if {[llength $shapes]} { lappend ports $shapes }
                set shapes {}
            }
            LAYER {
                set layer [lindex $words [incr at]]
                while {[lindex $words $at] ne "("} { incr at }
                lassign [lrange $words $at+1 $at+2] x1 y1
                lassign [lrange $words $at+5 $at+6] x2 y2
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
                incr at 7
            }
            POLYGON - VIA { fault "$name: a $key shape, which this check does not read" }
            FIXED - PLACED - COVER {
                lassign [lrange $words $at+2 $at+3] place_x place_y
                set orientation [lindex $words $at+5]
                set placed {}
                foreach shape $shapes {
                    lassign $shape layer x1 y1 x2 y2
                    lassign [orient $orientation $x1 $y1] x1 y1
                    lassign [orient $orientation $x2 $y2] x2 y2
                    lappend placed [box $layer [expr {$place_x + $x1 - $die_x1}] [expr {$place_y + $y1 - $die_y1}] \
                        [expr {$place_x + $x2 - $die_x1}] [expr {$place_y + $y2 - $die_y1}]]
                }
                set shapes $placed
                incr at 5
            }
        }
    }
    if {[llength $shapes]} { lappend ports $shapes }
    set def_pins($name) [lsort [join $ports]]
    set def_direction($name) $direction
}
close $channel
if {!$in_pins || !$units} {
    puts "LEF FAIL: no PINS or UNITS in $def_file"
    exit 1
}

# pins of the abstract, in the layout's units
set channel [open $lef_file]
set pin ""
set layer ""
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set size [list [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
        }
        PIN {
            set pin [lindex $words 1]
            set lef_pins($pin) {}
            set lef_direction($pin) ""
        }
        DIRECTION { if {$pin ne ""} { set lef_direction($pin) [lindex $words 1] } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq ""} continue
            set numbers [lrange $words end-3 end]
            lappend lef_pins($pin) [box $layer {*}[lmap value $numbers { expr {round($value * $units)} }]]
        }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
        OBS { set pin "" }
    }
}
close $channel

# size
set die_size [list [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
if {![info exists size]} {
    fault "no SIZE in $lef_file"
} elseif {$size ne $die_size} {
    fault "size $size against the die's $die_size"
}

# every pin on its layer and box
foreach name [lsort [array names def_pins]] {
    if {![info exists lef_pins($name)]} {
        fault "$name is missing"
        continue
    }
    set lef_shapes [lsort $lef_pins($name)]
    if {$lef_shapes ne $def_pins($name)} {
        fault "$name has [join $lef_shapes {, }] against the layout's [join $def_pins($name) {, }]"
    }
    if {$lef_direction($name) ne $def_direction($name)} {
        fault "$name is $lef_direction($name) against the layout's $def_direction($name)"
    }
}
foreach name [lsort [array names lef_pins]] {
    if {![info exists def_pins($name)]} { fault "$name is not a pin of the layout" }
}

# supply taps
foreach name {VDD VSS} {
    if {![info exists lef_pins($name)]} continue
    set taps [llength [lsearch -all -index 0 $lef_pins($name) $supply_layer]]
    set shapes [llength $lef_pins($name)]
    if {$taps != $supply_taps || $shapes != $supply_taps} {
        fault "$name has $taps shapes on $supply_layer and $shapes in all, against $supply_taps taps"
    }
}

if {[llength $faults]} {
    puts "LEF FAIL: [llength $faults] faults in $lef_file"
    exit 1
}
puts "LEF PASS: [array size def_pins] pins on the layers and boxes of the layout, VDD and VSS with\
    $supply_taps shapes each on $supply_layer, size [expr {[lindex $size 0] / double($units)}] x\
    [expr {[lindex $size 1] / double($units)}] um"
