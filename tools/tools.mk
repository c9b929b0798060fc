# synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIS_THREADS = 8

# place and route: the stock flow runs every stage in this tool
export OPENROAD_EXE = /usr/local/bin/laypnr

# simulation
SIMULATOR = poppy
SIMULATE = $(SIMULATOR) sim

# equivalence
EQUIVALENCE = eqcheck
EQUIVALENCE_CHECK = $(EQUIVALENCE) --config

# clock tree: the tree builder spends skew on timing unless -max_skew bounds it, and CTS_ARGS
# replaces the stock options, so those are given again
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -max_skew $(CTS_MAX_SKEW)

# estimates: the router forecasts extraction from a rules file
export ESTIMATE_RULES_HOOK = tools/estimate_rules.tcl

# routing: per-net layer ranges in the router's own command
export ROUTING_LAYERS_HOOK = tools/clock_trunk_layers.tcl

# extraction in the ECO rounds: the router's own extractor read wire resistance a median 2.65 times
# below that of OpenROAD's extractor with the same rules file, which sign-off runs (run 22)
export EXTRACTION_EXE = /usr/local/bin/openroad
