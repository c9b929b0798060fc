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
set typical $directory/hawkfish_dsc_typ.spef
write_spef $typical

# slow and fast: the same wires with 12% more and 12% less capacitance
foreach {corner unit} {slow 1.12 fast 0.88} {
    set spef $directory/hawkfish_dsc_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $unit PF/" $typical > $spef
}

foreach corner {slow typ fast} {
    set spef $directory/hawkfish_dsc_$corner.spef
    set unit [lrange [exec grep -m1 {^\*C_UNIT} $spef] 1 end]
    set nets [exec grep -c {^\*D_NET} $spef]
    puts "SPEF $corner: capacitance unit $unit, $nets nets, [file size $spef] bytes"
}
