# routing resources for the global router
# M2 to M4 keep a quarter of their tracks for pin access. M5 to M7 carry no cell pins, so a
# smaller reserve serves there, and it gives back the M6 tracks that signals need to pass the
# pads, which block M7.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
