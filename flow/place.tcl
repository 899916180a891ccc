# ==============================================================================
# place.tcl            Global placement settings
# ==============================================================================

# The routability mode reads the router's layer capacity. The reserve that
# routing itself uses would inflate the cells by half here, so placement sees a
# lighter one.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
