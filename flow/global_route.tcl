source [file join [file dirname [info script]] padding.tcl]

# ROUTING LAYERS
# The global router keeps clock nets that drive no register clock pin, which are the trunk nets, on the
# clock layers. The reserved M7 tracks are routing obstructions from the floorplan, which both routers
# honour.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The platform keeps a quarter of every layer's tracks from the global router. Detailed routing of R54
# had 35,506 of its 48,462 violations after its second iteration on M2 and M3 (end-of-line keep-out,
# shorts, spacing), at 57% and 59% use of those layers on global routes against 8% to 34% on M5 to
# M7. The global router keeps more of M2 and M3 free for pin access and moves wire up (run R55).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
