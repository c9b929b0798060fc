# Corner parasitics of the final layout as sign-off and the ECO rounds extract them: OpenROAD's
# extractor on the DEF with the kit's rules and each cut layer's resistance per cut, capacitance +12%
# at the slow corner and -12% at the fast one. The router's own extraction gave the clock trees to the
# port registers up to 0.1 ns more delay than sign-off's, which moved the views' port timing by up to
# 0.25 ns against the flat block.
source scripts/abstract/session.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $::env(ABSTRACT_DEF)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ABSTRACT_SPEF)
write_spef $spef
foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $unit PF/" $spef > $scaled
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $unit PF\$" $scaled}]} { error "no capacitance unit in $spef" }
}
