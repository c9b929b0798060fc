set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(HANDOFF_DEF)

# The technology LEF leaves the Via3 resistance out. Every cut layer is given its resistance per cut,
# as sign-off extracts with it.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set directory $::env(HANDOFF_SPEF_DIR)
set nominal $directory/nominal.spef
write_spef $nominal

# The slow and fast corners are the same wires with 12% more and 12% less capacitance. IEEE 1481
# allows only 1, 10 or 100 as the number of a unit, so every capacitance is written scaled under
# *C_UNIT 1 PF, and a comment above the unit names the corner.
proc write_corner {nominal spef corner factor} {
    set input [open $nominal]
    set output [open $spef w]
    set section ""
    set units 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set keyword [lindex [split $line] 0]
            switch -- $keyword {
                *C_UNIT {
                    if {$line ne "*C_UNIT 1 PF"} { error "$nominal: unit line '$line', not *C_UNIT 1 PF" }
                    puts $output "// corner $corner: the nominal extraction's capacitances times $factor"
                    incr units
                }
                *D_NET {
                    if {![regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} { error "$nominal: unread line '$line'" }
                    set line "*D_NET $net [format %.6g [expr {$total * $factor}]]"
                }
            }
            set section $keyword
        } elseif {$section eq "*CAP" && $line ne ""} {
            set fields [split $line]
            lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
            set line [join $fields]
        }
        puts $output $line
    }
    close $input
    close $output
    if {$units != 1} { error "$nominal: $units capacitance unit lines" }
}

foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    write_corner $nominal $directory/hawkfish_dsc_$corner.spef $corner $factor
}
file delete $nominal

foreach corner {slow typ fast} {
    set spef $directory/hawkfish_dsc_$corner.spef
    set unit [lrange [exec grep -m1 {^\*C_UNIT} $spef] 1 end]
    set total 0.0
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET \S+ (\S+)$} $line -> capacitance]} { set total [expr {$total + $capacitance}] }
    }
    close $channel
    puts [format "SPEF %s: capacitance unit %s, %d nets, %.3f pF in all, %d bytes" $corner $unit \
        [exec grep -c {^\*D_NET} $spef] $total [file size $spef]]
}
