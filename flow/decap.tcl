source [file join [file dirname [info script]] decap_regions.tcl]

set block [ord::get_db_block]
set capacitance [decap_capacitance]
set masters [lsort -decreasing -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} \
    [lmap name [dict keys $capacitance] { [ord::get_db] findMaster $name }]]

# Decap cells go into the part of a free piece that the window covers, from the end that the window
# reaches, so that what is left of the piece stays in one run. Every gap keeps a run of at least keep
# (in DBU) for the buffers of later ECO rounds. Returns the gap's free pieces and the cells as {x master}.
proc decap_pack {free left right origin site keep masters} {
    set cells {}
    for {set i 0} {$i < [llength $free]} {incr i} {
        lassign [lindex $free $i] from to
        set start [expr {$origin + ((max($from, $left) - $origin + $site - 1) / $site) * $site}]
        set end [expr {$origin + ((min($to, $right) - $origin) / $site) * $site}]
        if {$end <= $start} continue
        set others 0
        foreach piece [lreplace $free $i $i] { set others [expr {max($others, [lindex $piece 1] - [lindex $piece 0])}] }
        set from_right [expr {$end == $to && $start > $from}]

        set run 0
        set added 1
        while {$added} {
            set added 0
            foreach master $masters {
                set width [$master getWidth]
                if {$run + $width > $end - $start} continue
                if {$from_right} {
                    set rest [list [expr {$end - $run - $width - $from}] 0]
                } else {
                    set rest [list [expr {$start - $from}] [expr {$to - $start - $run - $width}]]
                }
                if {[tcl::mathfunc::max $others {*}$rest] < $keep} continue
                lappend cells [list [expr {$from_right ? $end - $run - $width : $start + $run}] $master]
                incr run $width
                set added 1
                break
            }
        }
        if {!$run} continue

        set pieces {}
        if {$from_right} {
            if {$end - $run > $from} { lappend pieces [list $from [expr {$end - $run}]] }
        } else {
            if {$start > $from} { lappend pieces [list $from $start] }
            if {$to > $start + $run} { lappend pieces [list [expr {$start + $run}] $to] }
        }
        set free [lreplace $free $i $i {*}$pieces]
        incr i [expr {[llength $pieces] - 1}]
    }
    return [list $free $cells]
}

# free row space, gaps sorted along each row
set layout [decap_rows]
set bottom [dict get $layout bottom]
set height [dict get $layout height]
set gap 0
foreach entry [lsort -integer -index 1 [decap_gaps $layout]] {
    lassign $entry row left right group origin orientation site
    set gap_free($gap) [list [list $left $right]]
    set gap_place($gap) [list $row $group $origin $orientation $site]
    dict lappend row_gaps $row $gap
    dict lappend row_lefts $row $left
    incr gap
}
puts "decap: $gap gaps of free row space"

# regions in priority order
set windows [decap_windows $::env(DECAP_DISTANCE) $::env(DECAP_SRAM_BAND)]
set keep_sites $::env(DECAP_KEEP_SITES)
set placed [dict create]
dict for {region boxes} $windows {
    dict set placed $region {}
    foreach box $boxes {
        lassign $box window_left window_lower window_right window_upper
        set first [expr {max(0, ($window_lower - $bottom + $height - 1) / $height)}]
        set last [expr {($window_upper - $bottom) / $height - 1}]
        for {set row $first} {$row <= $last} {incr row} {
            if {![dict exists $row_gaps $row]} continue
            set gaps [dict get $row_gaps $row]
            set lefts [dict get $row_lefts $row]
            for {set i [expr {max(0, [lsearch -integer -sorted -bisect $lefts $window_left])}]} \
                {$i < [llength $gaps] && [lindex $lefts $i] < $window_right} {incr i} {
                set gap [lindex $gaps $i]
                lassign [lrange $gap_place($gap) 1 end] group origin orientation site
                lassign [decap_pack $gap_free($gap) $window_left $window_right $origin $site \
                    [expr {$keep_sites * $site}] $masters] gap_free($gap) cells
                foreach cell $cells { dict lappend placed $region [list $gap {*}$cell] }
            }
        }
    }
}

# cells, fixed in place
# Decap cells are FIRM, as the macros are, which legalization in the ECO rounds treats as fixed.
# LOCKED would hold no better, since DEF writes both as FIXED and reads FIXED back as FIRM.
set number 0
set decaps {}
set total_cells 0
set total_capacitance 0.0
dict for {region cells} $placed {
    set counts [dict map {name value} $capacitance { expr 0 }]
    set region_capacitance 0.0
    foreach cell $cells {
        lassign $cell gap x master
        lassign $gap_place($gap) row group origin orientation
        while {[$block findInst decap_$number] ne "NULL"} { incr number }
        set inst [odb::dbInst_create $block $master decap_$number]
        $inst setOrient $orientation
        $inst setLocation $x [expr {$bottom + $row * $height}]
        $inst setPlacementStatus FIRM
        if {$group ne ""} { [$block findGroup $group] addInst $inst }
        lappend decaps $inst
        dict incr counts [$master getName]
        set region_capacitance [expr {$region_capacitance + [dict get $capacitance [$master getName]]}]
    }
    puts [format "decap: %-29s %6d cells (%s), %8.2f pF" [decap_region_label $region] [llength $cells] \
        [join [lmap name [dict keys $capacitance] { format "%d %s" [dict get $counts $name] $name }] ", "] \
        [expr {$region_capacitance / 1000}]]
    incr total_cells [llength $cells]
    set total_capacitance [expr {$total_capacitance + $region_capacitance}]
}
puts [format "decap: %-29s %6d cells, %8.2f pF" total $total_cells [expr {$total_capacitance / 1000}]]
if {!$total_cells} { error "decap: no free row space in any region" }

# supplies, then a check that nothing overlaps or leaves its row
global_connect
foreach inst $decaps {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} { error "decap: [$inst getName] [[$iterm getMTerm] getName] is not connected" }
    }
}
check_placement
