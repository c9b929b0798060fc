# Static supply drop of the shift workload, on the final layout at the typical corner, the corner of
# sign-off's functional drop. Every scan flop toggles in each cycle of its scan clock (a chain of
# alternating ones and zeros), scan_in toggles with it, the other inputs are held, and the logic
# behind the flops takes the activity that propagates from them. The supplies are ideal at the five
# taps of each rail, the pins that the layout gives VDD and VSS.
#
# Environment: SHIFT_IR_DEF (final DEF), SHIFT_IR_SPEF (typical-corner parasitics, or empty to
# extract here), SHIFT_IR_LIMIT (percent of the supply), SHIFT_IR_WORK (output folder),
# SHIFT_IR_FUNC_REPORT (sign-off's report.json, whose functional drop names the heavier load).
# Prints one SHIFT_IR line a rail and a SHIFT_IR verdict; exits 1 over the limit or when a step fails.
# Each rail's currents, resistor by resistor, go to NET.current.csv for the current density check.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set limit $::env(SHIFT_IR_LIMIT)
set work $::env(SHIFT_IR_WORK)
set supply 1.20

proc fail {message} {
    puts "SHIFT_IR FAIL: $message"
    exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macro_libs {}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    lappend macro_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $macro_libs { read_liberty $lib }
read_def $::env(SHIFT_IR_DEF)

# the shift mode's constraints: scan clocks on every tree, scan_enable and test_mode by case analysis
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed wires
if {$::env(SHIFT_IR_SPEF) ne ""} {
    if {![file exists $::env(SHIFT_IR_SPEF)]} { fail "$::env(SHIFT_IR_SPEF) is missing" }
    read_spef $::env(SHIFT_IR_SPEF)
    set parasitics $::env(SHIFT_IR_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extraction in this run"
}

# workload: held inputs, and a toggle in every scan cycle at each scan flop's output and at scan_in
set scan_outputs {}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr scan_flops
    lappend scan_outputs [get_pins "[get_full_name [get_cells -quiet [$inst getName]]]/Q"]
}
if {$scan_flops == 0} { fail "the layout has no scan flops" }
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports [get_ports scan_in[*]] -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk_0]
set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk_0]

report_power -digits 4 > $work/power.rpt
set total ""
set channel [open $work/power.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} break
}
close $channel
if {![string is double -strict $total] || $total <= 0.0} { fail "no power figure for the shift workload" }
puts [format "SHIFT_IR power: %.2f mW over %d scan flops toggling each 40 ns cycle, parasitics from %s" \
    [expr {$total * 1e3}] $scan_flops $parasitics]

# drop on each rail, supplies at the rails' pins (the voltage file holds every cell's supply pin)
set worst 0.0
foreach net {VDD VSS} {
    set terminal [[ord::get_db_block] findBTerm $net]
    if {$terminal eq "NULL" || [llength [$terminal getBPins]] == 0} { fail "$net has no pins to take the supply at" }
    set rail [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $rail
    file delete $work/$net.voltage.csv $work/$net.current.csv
    analyze_power_grid -net $net -voltage_file $work/$net.voltage.csv -error_file $work/$net.errors.txt \
        -enable_em -em_outfile $work/$net.current.csv
    if {![file exists $work/$net.voltage.csv]} { fail "no voltage file for $net" }
    set channel [open $work/$net.voltage.csv]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { fail "unknown voltage file header: $header" }
    set drop -1.0
    set nodes 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $voltage]} { fail "unparsed line in $net.voltage.csv: $line" }
        incr nodes
        set here [expr {abs($voltage - $rail)}]
        if {$here > $drop} {
            set drop $here
            set at "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $channel
    if {$nodes == 0} { fail "the voltage file for $net is empty" }
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts [format "SHIFT_IR %s: %.3f %% (%.1f mV) at %s, over %d supply pins" $net $percent [expr {$drop * 1e3}] $at $nodes]
    if {$percent > $limit} {
        puts [format "SHIFT_IR FAIL: %s drop %.3f %% is over %.2f %%" $net $percent $limit]
        set over 1
    }
}
if {[info exists over]} { exit 1 }

# the heavier of the two loads: the functional drop comes from sign-off's report on the same layout
package require json
if {![file exists $::env(SHIFT_IR_FUNC_REPORT)]} { fail "no sign-off report $::env(SHIFT_IR_FUNC_REPORT) to compare with" }
set channel [open $::env(SHIFT_IR_FUNC_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
if {[catch {dict get $report checks ir figures ir_drop_pct value} functional] || ![string is double -strict $functional]} {
    fail "the sign-off report has no functional drop figure"
}
set heavier [expr {$worst > $functional ? "shift" : "functional"}]
puts [format "SHIFT_IR PASS: shift %.3f %%, functional %.3f %% (sign-off), limit %.2f %%; the %s load is the heavier" \
    $worst $functional $limit $heavier]
