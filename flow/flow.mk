# ==============================================================================
# flow.mk              Synthesis, floorplan and placement targets
# ==============================================================================

FLOW_MK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT     := $(abspath $(FLOW_MK_DIR)/..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS  := $(FLOW_BUILD)/results/ihp-sg13g2/cdfe/base
FLOW_CORES    ?= 8
FLOW_JSON     ?= $(FLOW_ROOT)/design.json

ORFS = cd $(FLOW_ROOT) && env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) \
       DESIGN_JSON=$(FLOW_JSON) NUM_CORES=$(FLOW_CORES)

FLOW_RTL      = $(shell python3 -c "import json,os,sys; d=os.path.dirname(sys.argv[1]); \
                  print(' '.join(os.path.join(d,f) for f in json.load(open(sys.argv[1]))['files']))" $(FLOW_JSON))
FLOW_SDC      = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place check-floorplan

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb

# ORFS tracks none of the hook scripts, so each stage here runs its steps
# unconditionally once its own inputs have changed.
$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) $(FLOW_JSON) $(FLOW_SDC) $(FLOW_MK_DIR)/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@
	cp $(FLOW_RESULTS)/1_synth.sdc $(FLOW_BUILD)/synth.sdc

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_MK_DIR)/floorplan.mk \
                             $(addprefix $(FLOW_MK_DIR)/,outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl floorplan.tcl pdn.tcl)
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/floorplan.sdc

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_MK_DIR)/place.mk \
                          $(addprefix $(FLOW_MK_DIR)/,place.tcl spares.tcl scan_chains.tcl placed.tcl)
	$(ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && CHECK_DB=$< openroad -exit -no_splash scripts/check_floorplan.tcl
