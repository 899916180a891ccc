# ==============================================================================
# fastroute.tcl        Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserving more of Metal2 and Metal3 keeps detailed routing away from the
# crowded pin layers and took under half the time of a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
