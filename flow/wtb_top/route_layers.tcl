# The global router's layer adjustments at the top, read by the global route and by the
# incremental route after the routed database's repair (the reasons are in global_route.tcl).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
