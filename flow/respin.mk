# ==============================================================================
# respin.mk            Revision A1 layout on the A0 final database
# ==============================================================================

A1_BUILD      ?= $(FLOW_ROOT)/build/a1
A1_FLOW        = $(A1_BUILD)/flow
A1_RESULTS     = $(A1_FLOW)/results/ihp-sg13g2/cdfe/base
A1_OBJECTS     = $(A1_FLOW)/objects/ihp-sg13g2/cdfe/base

A1_ORFS = cd $(FLOW_ROOT) && env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(A1_FLOW) \
          DESIGN_JSON=$(FLOW_JSON) NUM_CORES=$(FLOW_CORES)

FLOW_RESPIN_INPUTS = $(addprefix $(FLOW_MK_DIR)/,respin.mk respin.tcl antenna_jumpers.tcl wire_repair.tcl route_layers.tcl)

$(A1_BUILD)/respin.key: FORCE
	$(call flow_key,$(FLOW_RESPIN_INPUTS),openroad -version)

.PHONY: respin a1-final

respin: $(A1_BUILD)/respin.odb
a1-final: $(A1_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Change on spares and reroute
# ------------------------------------------------------------------------------

# Maps the A1 logic onto spares of the A0 final database, reroutes the changed
# nets and repairs their antennas by a change of layer.
$(A1_BUILD)/respin.odb: $(FLOW_BUILD)/final.gds $(A1_BUILD)/respin.key
	@mkdir -p $(A1_BUILD)/reports
	cd $(FLOW_ROOT) && env RESPIN_A0_DB=$(FLOW_BUILD)/final.odb RESPIN_A1_DB=$@.part RESPIN_SDC=$(FLOW_BUILD)/final.sdc \
	  RESPIN_REPORTS=$(A1_BUILD)/reports RESPIN_THREADS=$(FLOW_CORES) FLOW_HOME=$(FLOW_HOME) \
	  RESPIN_SLOW_LIBS="$$($(call FLOW_LIBS,SLOW))" RESPIN_FAST_LIBS="$$($(call FLOW_LIBS,FAST))" \
	  openroad -exit -no_splash $(FLOW_MK_DIR)/respin.tcl > $(A1_BUILD)/reports/respin.log 2>&1 \
	  || { tail -20 $(A1_BUILD)/reports/respin.log; exit 1; }
	mv $@.part $@

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

# The flow's finish runs on the A1 database in a work folder of its own, with
# the density fill rules of A0. Its cells stay as they are, so no decap is
# placed again.
$(A1_BUILD)/final.gds: $(A1_BUILD)/respin.odb $(FLOW_BUILD)/final.key $(FLOW_FILL_RULES)
	@mkdir -p $(A1_RESULTS) $(A1_OBJECTS) $(A1_BUILD)/reports
	cp $(FLOW_FILL_RULES) $(A1_OBJECTS)/fill.json
	cp $(FLOW_RESULTS)/5_route.sdc $(A1_RESULTS)/5_route.sdc
	cp $< $(A1_RESULTS)/5_route.odb
	$(A1_ORFS) do-finish do-gds
	cp $(A1_RESULTS)/6_final.odb $(A1_BUILD)/final.odb
	cp $(A1_RESULTS)/6_final.sdc $(A1_BUILD)/final.sdc
	cd $(FLOW_ROOT) && klayout -b -r scripts/metal_fill.py -rd input=$(A1_RESULTS)/6_final.gds \
	  -rd output=$(A1_BUILD)/final.part.gds -rd threads=$(FLOW_CORES) -rd layers=$$($(call FLOW_PRINT,CDFE_FILL_LAYERS)) \
	  > $(A1_BUILD)/reports/metal_fill.log 2>&1 \
	  || { tail -20 $(A1_BUILD)/reports/metal_fill.log; exit 1; }
	mv $(A1_BUILD)/final.part.gds $@

$(A1_BUILD)/final.odb: $(A1_BUILD)/final.gds ;

# ------------------------------------------------------------------------------
# Views and sign-off of A1
# ------------------------------------------------------------------------------

.PHONY: a1-views a1-signoff

# The view rules of A0 run again with the A1 database, from the environment
# so that no stage key sees a setting of its own.
a1-views: $(A1_BUILD)/final.gds
	env VIEWS_DIR=$(A1_BUILD)/views VIEWS_DB=$(A1_BUILD)/final.odb VIEWS_GDS=$(A1_BUILD)/final.gds \
	  $(MAKE) --no-print-directory views

# A1 is held to every A0 target but the spare share, so its final database is
# checked by the sign-off command and the scan flush, not by check-final.
a1-signoff: a1-final a1-views a1-synth
	scripts/reset_check.sh "$$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name \
	  for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" $(A1_BUILD))"
	SCAN_BUILD=$(A1_BUILD)/scan scripts/scan_flush.sh $(A1_BUILD)/final.odb
	signoff run signoff/cdfe_a1.toml -j $(SIGNOFF_CORES) --record
