# Extraction of a routed DEF as sign-off extracts it: OpenROAD's extractor, the kit's rules file and
# each cut layer's resistance per cut. The ECO rounds time their repairs on the SPEF that this writes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
