# Clock nets above the leaves run on Metal5 and TopMetal1, over the macros and clear of the pin layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access and slows the router when crowded, so global routing keeps room on
# it. TopMetal1 is the only vertical layer over the macros, and keeps all its tracks. Metal3 carries
# most horizontal wiring (62% of its counted capacity used in run 22, against 38% on Metal5), and
# after the supply via stacks were narrowed its edges were the last to overflow, each by one or two
# tracks, while detailed routing used the tracks that its adjustment of 0.35 held back.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.0

# per-net layer ranges of the router
if {[info exists ::env(ROUTING_LAYERS_HOOK)]} { source $::env(ROUTING_LAYERS_HOOK) }
