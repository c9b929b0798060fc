set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set spef $::env(DENSITY_SPEF)
set output $::env(DENSITY_LOADS_OUT)

proc fail {message} {
    puts "LOADS FAIL: $message"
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
if {![file exists $::env(DENSITY_DEF)]} { fail "no layout at $::env(DENSITY_DEF)" }
read_def $::env(DENSITY_DEF)
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
if {![file exists $spef]} { fail "no parasitics at $spef" }
read_spef $spef

# The shift workload must stay exactly as the shift drop script sets it, since these loads are the
# ones that its solver drew: every scan flop and scan_in toggle each scan cycle, other inputs held.
set scan_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend scan_outputs [get_pins "[get_full_name [get_cells -quiet [$inst getName]]]/Q"]
}
if {![llength $scan_outputs]} { fail "the layout has no scan flops" }
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports [get_ports scan_in[*]] -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk_0]
set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk_0]

# one row an instance, as sign-off writes its own instance powers
set rows 0
set total 0.0
set channel [open $output.tmp w]
puts $channel "instance\tcell\ttotal_w"
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage power
    if {![string is double -strict $power]} { fail "no power for [get_full_name $inst]" }
    puts $channel "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$power"
    incr rows
    set total [expr {$total + max($power, 0.0)}]
}
close $channel
file rename -force $output.tmp $output
puts [format "LOADS shift: %d instances, %.2f mW" $rows [expr {$total * 1e3}]]
