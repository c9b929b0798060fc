# capacitance per cell in fF, typical corner at 1.2 V, as measured by make decap-capacitance
proc decap_capacitance {} {
    return {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}
}

proc decap_region_label {region} {
    dict get {trunk "clock trunk and multiplexers" tree "clock tree" sram "SRAM pin edges"} $region
}

# rows by index above the lowest row, each a list of {left right origin orientation site_width}
proc decap_rows {} {
    set rows [[ord::get_db_block] getRows]
    if {![llength $rows]} { error "decap: the block has no rows" }
    set height [[[lindex $rows 0] getSite] getHeight]
    set bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set segments [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set offset [expr {[$box yMin] - $bottom}]
        if {$offset % $height || [$box dy] != $height} { error "decap: row [$row getName] is off the row grid" }
        lassign [$row getOrigin] x
        dict lappend segments [expr {$offset / $height}] \
            [list [$box xMin] [$box xMax] $x [$row getOrient] [[$row getSite] getWidth]]
    }
    return [dict create bottom $bottom height $height rows $segments]
}

proc decap_lookup {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return {}
}

proc decap_merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval left right
        if {[llength $merged] && $left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
        } else {
            lappend merged [list $left $right]
        }
    }
    return $merged
}

# free row space as gaps {row left right group origin orientation site_width}, between placed cells,
# placement blockages, halos and fence edges. A gap inside a fence names the fence's group. Cells of
# the masters in skip (fill cells, for the report) count as free space.
proc decap_gaps {layout {skip {}}} {
    set block [ord::get_db_block]
    set bottom [dict get $layout bottom]
    set height [dict get $layout height]
    set blocked [dict create]
    set cover {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $skip || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set left [$box xMin]
        set right [$box xMax]
        set lower [$box yMin]
        set upper [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set left [expr {$left - [$halo xMin]}]
            set right [expr {$right + [$halo xMax]}]
            set lower [expr {$lower - [$halo yMin]}]
            set upper [expr {$upper + [$halo yMax]}]
        }
        lappend cover [list $left $lower $right $upper]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend cover [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $cover {
        lassign $box left lower right upper
        set first [expr {max(0, ($lower - $bottom) / $height)}]
        set last [expr {($upper - 1 - $bottom) / $height}]
        for {set row $first} {$row <= $last} {incr row} { dict lappend blocked $row [list $left $right] }
    }

    # A row that a fence covers only in part stays empty there, since the placer would count a cell in it
    # as both inside and outside the fence.
    set fenced [dict create]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            set first [expr {max(0, ([$box yMin] - $bottom) / $height)}]
            set last [expr {([$box yMax] - 1 - $bottom) / $height}]
            for {set row $first} {$row <= $last} {incr row} {
                set lower [expr {$bottom + $row * $height}]
                if {$lower >= [$box yMin] && $lower + $height <= [$box yMax]} {
                    dict lappend fenced $row [list [$box xMin] [$box xMax] [$group getName]]
                } else {
                    dict lappend blocked $row [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set gaps {}
    dict for {row segments} [dict get $layout rows] {
        set taken [decap_merge_intervals [decap_lookup $blocked $row]]
        set fences [lsort -integer -index 0 [decap_lookup $fenced $row]]
        foreach segment $segments {
            lassign $segment left right origin orientation site
            set pieces {}
            set start $left
            foreach interval $taken {
                lassign $interval from to
                if {$to <= $start || $from >= $right} continue
                if {$from > $start} { lappend pieces [list $start $from] }
                set start [expr {max($start, $to)}]
            }
            if {$start < $right} { lappend pieces [list $start $right] }

            foreach piece $pieces {
                lassign $piece from to
                set parts {}
                foreach fence $fences {
                    lassign $fence fence_left fence_right group
                    if {$fence_right <= $from || $fence_left >= $to} continue
                    if {$fence_left > $from} { lappend parts [list $from $fence_left ""] }
                    lappend parts [list [expr {max($from, $fence_left)}] [expr {min($to, $fence_right)}] $group]
                    set from [expr {min($to, $fence_right)}]
                }
                if {$from < $to} { lappend parts [list $from $to ""] }
                foreach part $parts {
                    lassign $part from to group
                    set from [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
                    set to [expr {$origin + (($to - $origin) / $site) * $site}]
                    if {$to > $from} { lappend gaps [list $row $from $to $group $origin $orientation $site] }
                }
            }
        }
    }
    return $gaps
}

# windows {left bottom right top} by region, in priority order: the clock trunk buffers and the clock
# multiplexers, the other drivers of clock nets, and a band along the pin edge of every SRAM
proc decap_windows {distance band} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set distance [expr {round($distance * $units)}]
    set band [expr {round($band * $units)}]

    set trunk [dict create]
    set tree [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        set on_trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
        if {!$on_trunk && [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$on_trunk || [string match sg13g2_mux* [[$inst getMaster] getName]]} {
            dict set trunk $inst 1
        } else {
            dict set tree $inst 1
        }
    }
    foreach inst [dict keys $trunk] { dict unset tree $inst }

    set windows [dict create trunk {} tree {} sram {}]
    foreach region {trunk tree} {
        foreach inst [dict keys [set $region]] {
            set box [$inst getBBox]
            dict lappend windows $region [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
        }
    }

    # The pin edge is the edge that lies nearest, on average, to the macro's signal pins.
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set distances {0 0 0 0}
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set distances [lmap total $distances offset [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]] { expr {$total + $offset} }]
            incr pins
        }
        if {!$pins} { error "decap: [$inst getName] has no signal pins" }
        set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        dict lappend windows sram [lindex [list \
            [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]] \
            [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] \
            [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]] $edge]
    }

    foreach {region what} {trunk "clock trunk buffers or clock multiplexers" tree "clock tree buffers" sram "SRAM macros"} {
        if {![llength [dict get $windows $region]]} { error "decap: no $what found" }
    }
    return $windows
}

# index of the windows on a coarse grid, for region_of
proc decap_window_index {windows} {
    set step [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set index [dict create step $step cells {}]
    set cells [dict create]
    set priority 0
    dict for {region boxes} $windows {
        foreach box $boxes {
            lassign $box left lower right upper
            for {set x [expr {$left / $step}]} {$x <= $right / $step} {incr x} {
                for {set y [expr {$lower / $step}]} {$y <= $upper / $step} {incr y} {
                    dict lappend cells "$x $y" [list $priority $region {*}$box]
                }
            }
        }
        incr priority
    }
    dict set index cells $cells
    return $index
}

# the first region, in priority order, with a window that holds the box whole; "" if none does
proc decap_region_of {index left lower right upper} {
    set step [dict get $index step]
    set best ""
    set best_priority ""
    foreach candidate [decap_lookup [dict get $index cells] "[expr {$left / $step}] [expr {$lower / $step}]"] {
        lassign $candidate priority region window_left window_lower window_right window_upper
        if {$left >= $window_left && $lower >= $window_lower && $right <= $window_right && $upper <= $window_upper &&
            ($best_priority eq "" || $priority < $best_priority)} {
            set best $region
            set best_priority $priority
        }
    }
    return $best
}
