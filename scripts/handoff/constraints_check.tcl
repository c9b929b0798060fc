set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)

# The file must stand alone: no sign-off helper and nothing sourced.
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s|/opt/signoff|mean_arrival|mean_clock_arrival} $text found]} {
    error "$sdc does not stand alone: $found"
}

source scripts/handoff/load.tcl
read_sdc $sdc
set_signoff_analysis
set written [mode_slacks]

set stream [open $::env(HANDOFF_SLACKS)]
set original {}
foreach line [split [string trim [read $stream]] \n] {
    dict set original [lrange $line 0 end-1] [lindex $line end]
}
close $stream

# Every slack of the original constraints must come back within 1 ps, and no path group may appear
# or vanish.
set failures 0
dict for {key slack} $original {
    if {![dict exists $written $key]} {
        puts "SDC_CHECK $mode $corner FAIL: $key is [format %.4f $slack] ns with the original constraints and missing"
        incr failures
    } elseif {abs([dict get $written $key] - $slack) > 0.001} {
        puts [format "SDC_CHECK %s %s FAIL: %s is %.4f ns with the original constraints and %.4f ns with the written" \
            $mode $corner $key $slack [dict get $written $key]]
        incr failures
    }
}
dict for {key slack} $written {
    if {![dict exists $original $key]} {
        puts [format "SDC_CHECK %s %s FAIL: %s is %.4f ns with the written constraints and missing in the original" \
            $mode $corner $key $slack]
        incr failures
    }
}
puts [format "SDC_CHECK %s %s: worst setup %.4f ns, worst hold %.4f ns" $mode $corner \
    [dict get $written "$corner setup worst"] [dict get $written "$corner hold worst"]]
if {$failures} { error "$failures slacks of $mode differ from the original constraints" }
puts "SDC_CHECK $mode $corner PASS: [dict size $original] slacks within 1 ps of the original constraints"
