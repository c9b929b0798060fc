package require json

set out $::env(REPORTS_OUT)
set signoff $::env(REPORTS_SIGNOFF)
set tolerance $::env(REPORTS_TOLERANCE)
set corners {fast_1p32V_m40C min slow_1p08V_125C max}
# a register within this distance of the one that launches its data counts as a neighbour
set neighbour_um 50.0

proc fail {message} {
    puts "TIMING_SUMMARY FAIL: $message"
    exit 1
}

proc read_lines {file} {
    if {![file exists $file]} { fail "no file $file" }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# the worst slack of one of sign-off's path reports, which lists a few paths of each path group
proc report_slack {file} {
    set slacks {}
    foreach line [read_lines $file] {
        if {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} { lappend slacks $slack }
    }
    if {![llength $slacks]} { fail "no slack in $file" }
    tcl::mathfunc::min {*}$slacks
}

# sign-off's worst slack of each kind of check, by mode and corner
if {![file exists $signoff/report.json]} { fail "no sign-off report $signoff/report.json" }
set channel [open $signoff/report.json]
set report [json::json2dict [read $channel]]
close $channel
if {[catch {dict get $report checks slack items} items]} { fail "the sign-off report has no slack items" }
set signed {}
foreach item $items {
    if {[regexp {^(\w+)/(\w+)/(\w+)$} [dict get $item name] -> role mode corner] &&
        [regexp {^(-?[\d.eE+-]+) ns} [dict get $item text] -> slack]} {
        dict set signed $mode $corner $role $slack
    }
}

# the same figures from the sessions: each kind of check, and the worst of all against sign-off's
# report of that side
set compared 0
set summary {}
foreach mode $::env(REPORTS_MODES) {
    foreach {corner side} $corners {
        if {![dict exists $signed $mode $corner]} { fail "the sign-off report has no slack of $mode at $corner" }
        set found {}
        foreach line [read_lines $out/${mode}_$corner.worst] {
            lassign [split $line \t] line_side role slack
            dict set found $line_side $role $slack
        }
        foreach {check_side role rpt} {max setup setup.rpt max output_setup {} max recovery {} max all setup.rpt
                                       min hold hold.rpt min output_hold {} min removal {} min all hold.rpt} {
            if {$role eq "all"} {
                set theirs [report_slack $signoff/timing/$mode/$corner/$rpt]
                set label "worst $check_side"
            } elseif {[dict exists $signed $mode $corner $role]} {
                set theirs [dict get $signed $mode $corner $role]
                set label $role
            } else {
                continue
            }
            if {![dict exists $found $check_side $role]} { fail "$mode $corner $label: no figure from the session" }
            set ours [dict get $found $check_side $role]
            set difference [expr {$ours - $theirs}]
            if {abs($difference) > $tolerance} {
                fail [format "%s %s %s %.4f ns against sign-off's %.4f ns" $mode $corner $label $ours $theirs]
            }
            incr compared
            if {$role in {setup hold}} {
                lappend summary [list $mode $corner $role [format %.4f $ours] [format %.4f $theirs] \
                    [string map {-0.0 0.0} [format %.1f [expr {$difference * 1e3}]]]]
            }
        }
    }
}

# unit of a pin or port, by its instance name
proc unit_of {name kind} {
    if {$kind eq "port"} { return "port $name" }
    if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.u_lines\.gen_line\[(\d+)\]\.u_line_buffer\.u_macro/(\S+)} $name -> slice line pin]} {
        return "slice $slice line buffer $line, SRAM $pin"
    }
    if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.u_input\.u_rate_buffer\.u_macro/(\S+)} $name -> slice pin]} {
        return "slice $slice rate buffer, SRAM $pin"
    }
    if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.u_output\.u_fifo_(write|read)} $name -> slice side]} {
        return "slice $slice output FIFO, $side side"
    }
    if {[regexp {^gen_slice\[(\d+)\]\.u_slice\.u_(\w+)} $name -> slice module]} { return "slice $slice $module" }
    if {[regexp {^scan_lockup_} $name]} { return "scan lockup latch" }
    if {[regexp {^u_(\w+)} $name -> module]} { return $module }
    return "top level"
}

proc difference {later earlier} {
    if {$later eq "-" || $earlier eq "-"} { return - }
    format %.3f [expr {$later - $earlier}]
}

proc groups {launch capture} {
    if {$launch eq $capture || $launch eq "-"} { return $capture }
    if {$capture eq "-"} { return $launch }
    return "$launch to $capture"
}

# The cause of a thin hold path as the figures show it: an SRAM input pin; a capture clock later than
# the launch clock between stagger groups or clock domains; a short path from a neighbouring register
# or along a scan chain; or something else.
proc cause_of {path} {
    dict with path {
        if {$end_kind eq "macro"} { return "SRAM input" }
        if {$skew ne "-" && $skew > 0 && ($launch_clock ne $capture_clock || $launch_group ne $capture_group)} {
            if {[string match scan_clk_* $launch_clock] && [string match scan_clk_* $capture_clock] || $launch_clock eq $capture_clock} {
                return "skew between groups $launch_group and $capture_group"
            }
            return "skew between $launch_clock and $capture_clock"
        }
        if {$start_kind ni {port macro}} {
            if {$end_kind eq "SCD"} { return "short path, scan chain neighbours" }
            if {$distance <= $::neighbour_um} { return "short path, neighbouring registers" }
        }
        if {$start_kind eq "port"} { return "other, input port" }
        return "other"
    }
}

# one table: columns sized to their widest entry
proc write_table {file header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set channel [open $file w]
    foreach row [concat [list $header] $rows] {
        puts $channel [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    close $channel
}

proc write_csv {file header rows} {
    set channel [open $file w]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row {
            if {[string match {*[,"]*} $cell]} { set cell "\"[string map {\" \"\"} $cell]\"" }
            lappend cells $cell
        }
        puts $channel [join $cells ,]
    }
    close $channel
}

# per mode: the hold paths at the fast corner with their causes, the setup paths at the slow corner
set header {rank slack check endpoint startpoint launch capture launch_latency capture_latency skew data_delay x_um y_um
    unit group}
set causes {}
foreach mode $::env(REPORTS_MODES) {
    foreach {corner side} $corners {
        set lines [read_lines $out/${mode}_$corner.paths.tsv]
        set columns [split [lindex $lines 0] \t]
        set rows {}
        foreach line [lrange $lines 1 end] {
            set path {}
            foreach column $columns value [split $line \t] { dict set path $column $value }
            dict with path {}
            # the test clock has its own tree, without a group mux
            if {$launch_group eq "-" && $launch_clock eq "tck"} { set launch_group tck }
            if {$capture_group eq "-" && $capture_clock eq "tck"} { set capture_group tck }
            set launch_latency -
            if {$start_kind ne "port"} { set launch_latency [difference $launch_at $launch_edge] }
            set capture_latency [difference $capture_at $capture_edge]
            dict set path skew [difference $capture_latency $launch_latency]
            dict set path distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
            set row [list $rank [format %.4f $slack] $check $endpoint $startpoint $launch_clock $capture_clock \
                $launch_latency $capture_latency [dict get $path skew] [difference $data_at $launch_at] $end_x $end_y \
                [unit_of $endpoint $end_kind] [groups $launch_group $capture_group]]
            if {$side eq "min"} {
                set cause [cause_of $path]
                lappend row $cause
                set counts [expr {[dict exists $causes $mode] ? [dict get $causes $mode] : {}}]
                dict incr counts [lindex [split $cause ,] 0]
                dict set causes $mode $counts
            }
            lappend rows $row
        }
        set names [expr {$side eq "min" ? [concat $header cause] : $header}]
        set kind [expr {$side eq "min" ? "hold" : "setup"}]
        write_table $out/${mode}_$kind.txt $names $rows
        write_csv $out/${mode}_$kind.csv $names $rows
    }
}

# the summary: worst slacks against sign-off, and the causes of the thinnest hold paths
set rows {}
foreach row $summary {
    lassign $row mode corner role
    set cause ""
    if {$role eq "hold" && $corner eq "fast_1p32V_m40C"} {
        set cause [join [lmap {name count} [dict get $causes $mode] { expr {"$count $name"} }] ", "]
    }
    lappend rows [concat $row [list $cause]]
}
write_table $out/summary.txt {mode corner check worst_ns signoff_ns difference_ps "causes of the thinnest hold paths"} $rows
write_csv $out/summary.csv {mode corner check worst_ns signoff_ns difference_ps causes} $rows
set channel [open $out/summary.txt]
puts -nonewline [read $channel]
close $channel
puts [format "TIMING_SUMMARY PASS: %d worst slacks within %.1f ps of sign-off's" $compared [expr {$tolerance * 1e3}]]
