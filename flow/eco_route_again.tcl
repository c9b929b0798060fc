source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_constant_slew.odb 5_eco_constant_slew.sdc

# On run 45's layout the incremental detailed route of the last step left both rerouted test_mode
# nets open at a far pin, and a second detailed route in the same session left them so too. A
# detailed route over the whole layout in a session of its own closed them. It runs only where the
# last step's route left markers.
set markers [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $markers]]
close $markers
puts "eco: $violations markers after the last step's route"
if {$violations} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    set markers [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $markers]]
    close $markers
    puts "eco: $violations markers after the route over the whole layout"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
