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

# The spares are sized for the final standard-cell area. Pass 4 ended with
# 1.144 times the logic area found at spare insertion, after the clock tree,
# repair, hold cells and the ECO, so the sizing takes 1.18.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export CDFE_SPARE_GROWTH      = 1.18
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/placed.tcl

