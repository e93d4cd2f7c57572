# ============================================================================
# route_layers.tcl  Signal layers and their capacity for routing
# ============================================================================

# Metal2 is kept the emptiest because the cells' pins are reached from it,
# and a crowded Metal2 slows detailed routing most. These are set here and
# not in the floorplan, where placement would read them too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
