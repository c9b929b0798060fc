source scripts/handoff/load.tcl

# The reason for an exception or case value is the comment above it in the constraints, within its
# paragraph. The commands are wrapped to tag each exception with the place that set it, through the
# exception's own comment field, which write_sdc keeps. The timer reads each calling frame's command
# as a list, so the wrapper calls through eval and not with {*}.
proc source_line {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} { return [list [dict get $frame file] [dict get $frame line]] }
    }
    error "no constraint file calls this command"
}

proc reason_tag {command} {
    lassign [source_line] file line
    set key $file:$line
    if {[dict exists $::tags $key]} { return [dict get $::tags $key] }
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} break
        if {[string index $text 0] eq "#"} {
            set comment [linsert $comment 0 $text]
        } elseif {[llength $comment]} break
    }
    if {![llength $comment]} { error "$command at [file tail $file] line $line has no written reason" }
    set tag reason_[dict size $::tags]
    dict set ::tags $key $tag
    dict set ::reasons $tag $comment
    return $tag
}

set ::tags {}
set ::reasons {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command original_$command
    proc $command {args} [format {
        set call [concat original_%1$s $args [list -comment [reason_tag %1$s]]]
        eval $call
    } $command]
}
set ::case_reasons {}
rename set_case_analysis original_set_case_analysis
proc set_case_analysis {value objects} {
    set tag [reason_tag set_case_analysis]
    foreach object $objects { dict set ::case_reasons [get_full_name $object] $tag }
    original_set_case_analysis $value $objects
}

# the mode as sign-off reads it, with the port budgets taken from the built trees
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_signoff_analysis

set stream [open $::env(HANDOFF_SLACKS) w]
dict for {key slack} [mode_slacks] { puts $stream [format "%s %.4f" $key $slack] }
close $stream

set written $::env(HANDOFF_SDC).raw
write_sdc -digits 4 $written

# Each command of the written file goes out as it stands, with its reason above it. The driving cells
# lose their library, so that the file reads at any corner.
set stream [open $written]
set commands {}
set command {}
foreach line [split [string trimright [read $stream] \n] \n] {
    append command $line \n
    if {[string index $line end] ne "\\"} {
        lappend commands $command
        set command {}
    }
}
close $stream

set output [open $::env(HANDOFF_SDC) w]
set used {}
set missing 0
foreach command $commands {
    set name [lindex [split $command] 0]
    set tag ""
    if {[regexp { -comment \{?(reason_\d+)\}?} $command -> tag]} {
        regsub { -comment \{?reason_\d+\}?} $command {} command
    } elseif {$name eq "set_case_analysis"} {
        regexp {\[get_(?:ports|pins) \{([^\}]+)\}\]} $command -> object
        if {[dict exists $::case_reasons $object]} { set tag [dict get $::case_reasons $object] }
    }
    if {$name eq "set_driving_cell"} { regsub { -library \S+} $command {} command }
    if {$tag ne ""} {
        puts $output [join [dict get $::reasons $tag] \n]
        dict set used $tag 1
    } elseif {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}} {
        puts "SDC $mode: no reason for [string range $command 0 80]"
        incr missing
    }
    puts -nonewline $output $command
}
close $output
file delete $written

dict for {key tag} $::tags {
    if {![dict exists $used $tag]} {
        puts "SDC $mode: the constraint at $key is not in the written file"
        incr missing
    }
}
if {$missing} { error "$missing constraints of $mode have no reason in the written file" }
puts "SDC $mode: [dict size $used] reasons written"
