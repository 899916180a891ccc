# ==============================================================================
# config.mk            ORFS settings of the CDFE block
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME      = cdfe
export DESIGN_NICKNAME  = cdfe
export PLATFORM         = ihp-sg13g2

DESIGN_JSON            ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES   := $(shell python3 -c "import json,os,sys; d=os.path.dirname(os.path.abspath(sys.argv[1])); \
                            print(' '.join(os.path.join(d,f) for f in json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
export SDC_FILE         = $(PROJECT_DIR)/constraints/cdfe_flow.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SRAM_DIR                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS             = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAM fast view is characterised at -55 C, the cells' at -40 C.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES        = $(SLOW_LIB_FILES)

# The platform bars sg13g2_slgcp_1, which the clock gate wrapper instantiates,
# so its list is restated here without it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk '$$1 == "set" && $$2 == "pix_period" {print $$3 * 1000}' $(SDC_FILE))

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
