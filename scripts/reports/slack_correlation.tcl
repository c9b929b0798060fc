set mode $::env(CORRELATION_MODE)
set signoff $::env(CORRELATION_SIGNOFF)
set out $::env(CORRELATION_OUT)
set count 10
set checks {max slow slow_1p08V_125C setup min fast fast_1p32V_m40C hold}

proc fail {message} {
    puts "SLACK_CORRELATION FAIL: $message"
    exit 1
}

# sign-off's slack at every endpoint, worst first, from its timing facts of the final layout
foreach {side corner signoff_corner label} $checks {
    set facts $signoff/timing/$mode/$signoff_corner/sta.tsv
    if {![file exists $facts]} { fail "no sign-off timing $facts" }
    set channel [open $facts]
    set slacks {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        lassign $fields - - role - slack endpoint
        if {![string is double -strict $slack]} { fail "unparsed slack in $facts: $line" }
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} { dict set slacks $endpoint $slack }
    }
    close $channel
    if {![dict size $slacks]} { fail "no $side slacks in $facts" }
    set signed($side) [lsort -real -stride 2 -index 1 $slacks]
}

# the global-route database, timed as the flow times it, in this mode's constraints
define_corners slow fast
foreach corner {slow fast} {
    if {![info exists ::env([string toupper $corner]_LIB_FILES)] || $::env([string toupper $corner]_LIB_FILES) eq ""} {
        fail "no $corner libraries from the flow"
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set sta_recovery_removal_checks_enabled 1
set wire_settings $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    set wire_settings $::env(LAYER_PARASITICS_FILE)
}
source $wire_settings
if {[file exists flow/corner_rc.tcl]} {
    source flow/corner_rc.tcl
    append wire_settings ", then flow/corner_rc.tcl"
}
estimate_parasitics -global_routing

# the flow's worst path to a pin or port: slack and the period of its capture clock, in ns
proc flow_slack {endpoint side corner} {
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} { set target [get_ports -quiet $endpoint] }
    if {![llength $target]} { return {- -} }
    set worst {- -}
    foreach end [find_timing_paths -to $target -path_delay $side -corner $corner] {
        set slack [expr {[$end slack] * 1e9}]
        if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
            set period [expr {[$end target_clk] eq "NULL" ? "-" : [[$end target_clk] period] * 1e9}]
            set worst [list $slack $period]
        }
    }
    return $worst
}

proc number {value digits} {
    if {$value eq "-"} { return - }
    format %.${digits}f $value
}

proc row {direction label endpoint theirs ours period} {
    set difference -
    set percent -
    if {$theirs ne "-" && $ours ne "-"} {
        set difference [expr {$ours - $theirs}]
        if {$period ne "-"} { set percent [expr {100.0 * $difference / $period}] }
    }
    list $direction $label $endpoint [number $period 3] [number $theirs 3] [number $ours 3] [number $difference 3] \
        [number $percent 1]
}

# sign-off's worst endpoints with the flow's slack there, then the flow's worst with sign-off's
set rows {}
foreach {side corner signoff_corner label} $checks {
    foreach {endpoint theirs} [lrange $signed($side) 0 [expr {2 * $count - 1}]] {
        lassign [flow_slack $endpoint $side $corner] ours period
        lappend rows [row signoff $label $endpoint $theirs $ours $period]
    }
    set flow_worst {}
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -sort_by_slack] {
        set endpoint [get_full_name [$end pin]]
        if {![dict exists $flow_worst $endpoint]} { dict set flow_worst $endpoint 1 }
        if {[dict size $flow_worst] == $count} break
    }
    foreach endpoint [dict keys $flow_worst] {
        lassign [flow_slack $endpoint $side $corner] ours period
        set theirs [expr {[dict exists $signed($side) $endpoint] ? [dict get $signed($side) $endpoint] : "-"}]
        lappend rows [row flow $label $endpoint $theirs $ours $period]
    }
}

set header {worst_of check endpoint period_ns signoff_ns flow_ns difference_ns difference_pct}
set widths [lmap column $header { string length $column }]
foreach row $rows { set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }] }
set text [open $out/$mode.txt w]
set table [open $out/$mode.csv w]
puts $text "$mode: [file tail $::env(CORRELATION_DB)] with wire parasitics from $wire_settings, against $signoff"
foreach row [concat [list $header] $rows] {
    puts $text [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    puts $table [join $row ,]
}

# mean and largest difference of each list
foreach direction {signoff flow} {
    foreach {side corner signoff_corner label} $checks {
        set differences {}
        foreach row $rows {
            lassign $row row_direction row_label - - - - difference
            if {$row_direction eq $direction && $row_label eq $label && $difference ne "-"} { lappend differences $difference }
        }
        if {![llength $differences]} continue
        set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
        set largest [tcl::mathfunc::max {*}[lmap value $differences { expr {abs($value)} }]]
        puts $text [format "%s worst %s: the flow is %+.3f ns from sign-off on average, at most %.3f ns apart, over %d endpoints" \
            $direction $label $mean $largest [llength $differences]]
    }
}
close $text
close $table
puts "SLACK_CORRELATION $mode: [llength $rows] endpoints, table in $out/$mode.txt"
