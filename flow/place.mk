# ==============================================================================
# place.mk             Placement settings
# ==============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place.tcl

# ------------------------------------------------------------------------------
# Spares and scan chains
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/placed.tcl

