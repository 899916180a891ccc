# ==============================================================================
# route_layers.tcl     Global routing layers and capacity
# ==============================================================================

# The reserve set at floorplan for routing is overwritten by the lighter one
# that placement reads, and the database keeps the last, so it is set again
# here. Every net of an SRAM pair leaves its 100 um channel sideways, and the
# mouth of the south coefficient channel still overflowed Metal3 and Metal5 by
# 6 tracks with 0.10 and 0.05 held back, so the horizontal layers keep none.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.00
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
