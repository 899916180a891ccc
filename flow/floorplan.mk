# ==============================================================================
# floorplan.mk         Floorplan and power grid settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is sized from the synthesised area by flow/outline.tcl. Placement
# added 8.9% to that area in buffers and tie cells on the full RTL, and the
# spares are a share of the placed standard-cell area.
export CDFE_UTILIZATION       = 52
export CDFE_ASPECT_RATIO      = 5
export CDFE_SPARE_SHARE       = 2
export CDFE_REPAIR_ALLOWANCE  = 9
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/outline.tcl

# ------------------------------------------------------------------------------
# Netlist clean-up and scan
# ------------------------------------------------------------------------------

export REMOVE_ABC_BUFFERS     = 1
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl

# ------------------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------------------

export MAKE_TRACKS            = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# ------------------------------------------------------------------------------
# Macros, pins and grid
# ------------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
