source $::env(PLATFORM_DIR)/setRC.tcl

# The layer values above are fitted to other designs, and read long wires here up to 0.45 ns better
# than sign-off's extraction does. Where the router can estimate from the extraction rules themselves,
# its hook sets them, so that every repair before the ECO rounds times the wires that sign-off extracts.
if {[info exists ::env(ESTIMATE_RULES_HOOK)]} { source $::env(ESTIMATE_RULES_HOOK) }
