# Corner parasitics of the final layout as the ECO rounds write them, but in OpenROAD from the DEF. The
# router's own extraction gave the clock trees to the port registers up to 0.1 ns more delay than
# sign-off's, which moved the views' port timing by up to 0.25 ns against the flat block; OpenROAD's
# gives sign-off's SPEF.
source scripts/abstract/session.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $::env(ABSTRACT_DEF)
define_corners slow fast
foreach corner {slow fast} { read_corner_libraries $corner -corner $corner }
source flow/eco_steps.tcl
extract $::env(ABSTRACT_SPEF)
