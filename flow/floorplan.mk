# ==============================================================================
# floorplan.mk         Floorplan and power grid settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is sized from the synthesised area by flow/outline.tcl. Placement
# added 8.9% to that area in buffers and tie cells on the full RTL, and the
# spares are a share of the placed standard-cell area. The outline is frozen
# at 202 rows of core (3,893.40 x 778.68 um), so a later RTL change moves the
# starting utilization, not the die, its pins or its macros.
export CDFE_UTILIZATION       = 52
export CDFE_ASPECT_RATIO      = 5
export CDFE_CORE_ROWS         = 202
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

# Metal5 straps, in rows for the block grid and in um over each SRAM. The pin
# placement in floorplan.tcl keeps the west pins clear of the first.
export CDFE_STRAP_WIDTH       = 2.0
export CDFE_CORE_STRAP_PITCH  = 20
export CDFE_CORE_STRAP_OFFSET = 2.5
export CDFE_SRAM_STRAP_PITCH  = 20.0
export CDFE_SRAM_STRAP_OFFSET = 5.0
export CDFE_SRAM_STRAP_GAP    = 4.0
