source scripts/abstract/session.tcl

read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
replace_banner $::env(ABSTRACT_LEF) "# written by make abstract-views" {^VERSION\s}
