source [file join [file dirname [info script]] .. flow decap_regions.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {![file exists $::env(DECAP_DEF)]} { error "decap: no layout at $::env(DECAP_DEF)" }
read_def $::env(DECAP_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set capacitance [decap_capacitance]
set windows [decap_windows $::env(DECAP_DISTANCE) $::env(DECAP_SRAM_BAND)]
set regions [concat [dict keys $windows] other]

# decap cells by the first region whose window holds them
set index [decap_window_index $windows]
set counts [dict create]
set found 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $capacitance $name]} continue
    set box [$inst getBBox]
    set region [decap_region_of $index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict incr counts [expr {$region eq "" ? "other" : $region}],$name
    incr found
}
if {!$found} { error "decap: no decap cells in $::env(DECAP_DEF)" }

# Free row space is what cells other than fill cells leave. Each site counts to the first region
# whose windows cover its row.
set layout [decap_rows]
set bottom [dict get $layout bottom]
set height [dict get $layout height]
set fill {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER" && ![dict exists $capacitance [$master getName]]} {
            lappend fill [$master getName]
        }
    }
}
set cover [dict create]
dict for {region boxes} $windows {
    foreach box $boxes {
        lassign $box left lower right upper
        set first [expr {max(0, ($lower - $bottom + $height - 1) / $height)}]
        set last [expr {($upper - $bottom) / $height - 1}]
        for {set row $first} {$row <= $last} {incr row} { dict lappend cover $region,$row [list $left $right] }
    }
}
dict for {key intervals} $cover { dict set cover $key [decap_merge_intervals $intervals] }

set free [dict create]
foreach gap [decap_gaps $layout $fill] {
    lassign $gap row left right
    set rest [list [list $left $right]]
    foreach region [dict keys $windows] {
        set outside {}
        foreach piece $rest {
            lassign $piece from to
            foreach interval [decap_lookup $cover $region,$row] {
                lassign $interval cover_left cover_right
                if {$cover_right <= $from || $cover_left >= $to} continue
                dict incr free $region [expr {min($to, $cover_right) - max($from, $cover_left)}]
                if {$cover_left > $from} { lappend outside [list $from $cover_left] }
                set from [expr {max($from, $cover_right)}]
                if {$from >= $to} break
            }
            if {$from < $to} { lappend outside [list $from $to] }
        }
        set rest $outside
    }
    foreach piece $rest { dict incr free other [expr {[lindex $piece 1] - [lindex $piece 0]}] }
}

# per region and in total
set square [expr {double($units) * $units}]
set total_cells 0
set total_capacitance 0.0
set total_free 0.0
foreach region $regions {
    set cells 0
    set region_capacitance 0.0
    set parts {}
    dict for {name value} $capacitance {
        set count [decap_lookup $counts $region,$name]
        if {$count eq ""} { set count 0 }
        lappend parts "$count $name"
        incr cells $count
        set region_capacitance [expr {$region_capacitance + $count * $value}]
    }
    set region_free [expr {[decap_lookup $free $region] eq "" ? 0.0 : [dict get $free $region] * double($height) / $square}]
    set label [expr {$region eq "other" ? "outside the regions" : [decap_region_label $region]}]
    puts [format "decap: %-29s %6d cells (%s), %8.2f pF, %10.1f um2 free" $label $cells [join $parts ", "] \
        [expr {$region_capacitance / 1000}] $region_free]
    incr total_cells $cells
    set total_capacitance [expr {$total_capacitance + $region_capacitance}]
    set total_free [expr {$total_free + $region_free}]
}
puts [format "decap: %-29s %6d cells, %8.2f pF, %10.1f um2 free" total $total_cells [expr {$total_capacitance / 1000}] $total_free]
