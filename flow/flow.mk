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
FLOW_SDC      = $(addprefix $(FLOW_ROOT)/constraints/,cdfe_flow.sdc cdfe_clocks.sdc cdfe_ports.sdc cdfe_crossings.sdc) \
                /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A checkout comes with new dates while build/ keeps its own, so each stage
# hangs on a key file that lists the sha256 of its inputs, the tools and the
# variables set on the command line. The key is rewritten only when that list
# changes, and a diff of two keys shows what did.
FLOW_SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_JSON) $(FLOW_SDC) $(FLOW_MK_DIR)/config.mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_MK_DIR)/floorplan.mk \
                        $(addprefix $(FLOW_MK_DIR)/,outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl floorplan.tcl pdn.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_MK_DIR)/place.mk \
                        $(addprefix $(FLOW_MK_DIR)/,place.tcl port_buffers.tcl spares.tcl scan_chains.tcl placed.tcl)

FLOW_ORFS_FILES = $(wildcard $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
                    $(FLOW_HOME)/scripts/*.script $(FLOW_HOME)/platforms/ihp-sg13g2/*.mk \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/*.tcl)

# Writes the key of a stage from the files in $(1) and the tool named in $(2)
define flow_key
	@mkdir -p $(dir $@)
	@{ echo "tool $$($(2) 2>&1 | head -1)"; \
	   echo "orfs $$(cat $(FLOW_ORFS_FILES) | sha256sum | cut -d' ' -f1)"; \
	   echo "overrides $(sort $(filter-out FLOW_CORES=% FLOW_BUILD=% SIGNOFF_CORES=%,$(MAKEOVERRIDES)))"; \
	   cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(1)); } > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@ && echo "Key $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/synth.key: FORCE
	$(call flow_key,$(FLOW_SYNTH_INPUTS),yosys -V)

$(FLOW_BUILD)/floorplan.key: FORCE
	$(call flow_key,$(FLOW_FLOORPLAN_INPUTS),openroad -version)

$(FLOW_BUILD)/place.key: FORCE
	$(call flow_key,$(FLOW_PLACE_INPUTS),openroad -version)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place check-floorplan

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb

# ORFS tracks none of the hook scripts, so each stage here runs its steps
# unconditionally once its key or the stage before it has changed.
$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@
	cp $(FLOW_RESULTS)/1_synth.sdc $(FLOW_BUILD)/synth.sdc

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.key
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/floorplan.sdc

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/place.key
	$(ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The slow-corner Liberty list comes from the flow's own settings.
check-floorplan: $(FLOW_BUILD)/placed.odb
	cd $(FLOW_ROOT) && CHECK_DB=$< CHECK_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl
