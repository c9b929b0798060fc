set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)

# IEEE 1481 units: a timer that takes only 1, 10 or 100 would refuse a scaled unit or read it at 1
set channel [open $spef]
set units {}
while {[gets $channel line] >= 0 && ![string match {\*D_NET *} $line]} {
    if {[regexp {^\*([TCRL])_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> kind number name]} { dict set units $kind [list $number $name] }
}
close $channel
foreach {kind names} {T {NS PS} C {PF FF} R {OHM KOHM} L {HENRY MH UH}} {
    if {![dict exists $units $kind]} { error "PARASITICS_CHECK $mode $corner FAIL: $spef has no ${kind}_UNIT line" }
    lassign [dict get $units $kind] number name
    if {$number ni {1 10 100} || $name ni $names} {
        puts "PARASITICS_CHECK $mode $corner FAIL: *${kind}_UNIT $number $name is not a unit of IEEE 1481"
        exit 1
    }
}

# the corner's libraries alone, as sign-off reads them, then the hand-off files as a chip top would
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_verilog $::env(HANDOFF_NETLIST)
link_design hawkfish_dsc
read_sdc $::env(HANDOFF_SDC)
read_spef $spef

# the analysis settings of sign-off, which are the timer's and not the constraints'
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set failures 0
foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side]
    set expected $::env(HANDOFF_[string toupper $check])
    set line [format "%s %s %s: %.4f ns, sign-off %.4f ns" $mode $corner $check $slack $expected]
    if {abs($slack - $expected) > 0.001} {
        puts "PARASITICS_CHECK FAIL: $line"
        incr failures
    } else {
        puts "PARASITICS_CHECK $line"
    }
}
if {$failures} { exit 1 }
puts "PARASITICS_CHECK $mode $corner PASS"
