source scripts/abstract/session.tcl
set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set work $::env(ABSTRACT_WORK)

read_corner_libraries $corner
read_db $::env(ABSTRACT_ODB)
read_corner_parasitics $::env(ABSTRACT_SPEF)

# constraints of the mode without library drivers
# A driving cell on a port would be counted into every arc of the model, and the chip top puts its
# own driver there.
proc inline_sdc {file channel} {
    set source [open $file]
    set statement ""
    while {[gets $source line] >= 0} {
        append statement $line
        if {[string index $statement end] eq "\\"} {
            set statement [string range $statement 0 end-1]
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $statement -> inner]} {
            inline_sdc $inner $channel
        } elseif {[regexp {^\s*set_driving_cell\s.*-lib(rary|_cell)\s} $statement]} {
            puts $channel "# $statement"
        } else {
            puts $channel $statement
        }
        set statement ""
    }
    close $source
}
set sdc $work/${mode}_$corner.sdc
set channel [open $sdc w]
inline_sdc constraints/$mode.sdc $channel
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_clock_latency -digits 3

set liberty $::env(ABSTRACT_LIBERTY)
write_timing_model -library_name hawkfish_dsc_${mode}_$corner -cell_name hawkfish_dsc $liberty

# The model writer counts the derates of the constraints into its setup and hold checks but leaves
# them off its delay tables: the clock-to-output arcs were 5% short of the flat block's, and the clock
# tree paths give the nominal insertion delay. Those paths run through derated cells and nets alone,
# so their tables are scaled here. The groups with an sdf_cond and the minimum tree path hold the
# early times, the others the late ones.
set derates {early 1.0 late 1.0}
set found {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value]} {
        dict lappend found $side $value
    } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
        error "$sdc: a derate that one factor on an arc cannot stand for: $line"
    }
}
close $channel
dict for {side values} $found {
    if {[llength [lsort -unique -real $values]] > 1} { error "$sdc: $side derates $values differ between cells and nets" }
    dict set derates $side [lindex $values 0]
}

set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel
set output {}
set group {}
set depth 0
foreach line $lines {
    if {![llength $group] && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        lappend output $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth > 0} continue
    if {[lsearch -regexp $group {^\s*cell_(rise|fall)\s*\(}] >= 0} {
        set early [expr {[lsearch -regexp $group {sdf_cond|timing_type\s*:\s*min_clock_tree_path}] >= 0}]
        set factor [dict get $derates [expr {$early ? "early" : "late"}]]
        set table ""
        set group [lmap entry $group {
            if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $entry -> name]} {
                set table $name
            } elseif {[regexp {^\s*\}} $entry]} {
                set table ""
            } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*(values\(|")} $entry]} {
                regsub -all {\-?\d+(\.\d+)?(e-?\d+)?} $entry {[format %.5g [expr {\0 * $factor}]]} entry
                set entry [subst -nobackslashes -novariables $entry]
            }
            set entry
        }]
    }
    lappend output {*}$group
    set group {}
}
set channel [open $liberty w]
puts -nonewline $channel [join $output \n]
close $channel

replace_banner $liberty "/* written by make abstract-views */" {^library\s*\(}
