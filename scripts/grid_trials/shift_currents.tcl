# Grid solver currents of the shift workload on a placed design, with the power grid built again from
# another grid script. Placed without a clock tree, every scan clock's mux drives its flops directly,
# so the currents beside those muxes are no guide; the trials compare grids, not limits.
#
# Environment: TRIAL_DEF (placed DEF), TRIAL_GRID (grid script, or empty for the DEF's own grid),
# TRIAL_PINS (supply pin script), TRIAL_OUT (prefix of the current files).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(TRIAL_DEF)

# grid and taps built again
if {$::env(TRIAL_GRID) ne ""} {
    pdngen -ripup
    pdngen -reset
    source $::env(TRIAL_GRID)
    pdngen
    foreach name {VDD VSS} {
        set terminal [[ord::get_db_block] findBTerm $name]
        if {$terminal ne "NULL"} { odb::dbBTerm_destroy $terminal }
    }
    source $::env(TRIAL_PINS)
}

# shift workload, as the shift drop script sets it
read_sdc constraints/shift.sdc
set scan_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend scan_outputs [get_pins "[get_full_name [get_cells -quiet [$inst getName]]]/Q"]
}
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports [get_ports scan_in[*]] -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk_0]
set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk_0]
report_power

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.2 : 0.0}]
    analyze_power_grid -net $net -voltage_file $::env(TRIAL_OUT).$net.voltage.csv -enable_em \
        -em_outfile $::env(TRIAL_OUT).$net.current.csv
}
