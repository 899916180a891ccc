# ==============================================================================
# finish.mk            Metal fill, final report and GDS settings
# ==============================================================================

# The kit's fill rules also fill TopMetal2, which belongs to the die, so the
# flow reads a copy without that layer, written by full.mk.
export USE_FILL             = 1
override export FILL_CONFIG = $(OBJECTS_DIR)/fill.json
