# ==============================================================================
# route.mk             Global and detailed routing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Global routing stops on any overflow, so detailed routing never starts from
# a congested solution.
export PRE_GLOBAL_ROUTE_TCL           = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/global_route.tcl

# Antennas are repaired once, with a margin, in global_route.tcl. Each repair
# after detailed routing costs another pass of the router's first iterations.
export MAX_REPAIR_ANTENNAS_ITER_GRT   =
export CDFE_ANTENNA_MARGIN            = 20

# ------------------------------------------------------------------------------
# Detailed route and fill cells
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT   = 2
export PRE_DETAIL_ROUTE_TCL           = $(FLOW_DIR)/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL          = $(FLOW_DIR)/detail_route.tcl

# Decap cells break Metal1 spacing next to routed wires, so only plain fill.
export FILL_CELLS                     = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
