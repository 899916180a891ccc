# ==============================================================================
# full.mk              Clock tree, routing and finishing targets
# ==============================================================================

FLOW_CTS_INPUTS   = $(FLOW_MK_DIR)/cts.mk $(addprefix $(FLOW_MK_DIR)/,clock_gates.tcl cts_macros.tcl cts.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_MK_DIR)/route.mk $(addprefix $(FLOW_MK_DIR)/,route_layers.tcl global_route.tcl detail_route_pre.tcl detail_route.tcl)
FLOW_ECO_INPUTS   = $(addprefix $(FLOW_MK_DIR)/,eco.tcl wire_repair.tcl)
FLOW_ANT_INPUTS   = $(addprefix $(FLOW_MK_DIR)/,antenna_closure.tcl antenna_jumpers.tcl wire_repair.tcl)
FLOW_FINAL_INPUTS = $(FLOW_MK_DIR)/finish.mk $(FLOW_MK_DIR)/decaps.tcl $(FLOW_ROOT)/scripts/metal_fill.py

FLOW_LIBS  = $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p'
FLOW_PRINT = $(ORFS) print-$(1) | sed -n 's/^$(1): //p'

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/cts.key: FORCE
	$(call flow_key,$(FLOW_CTS_INPUTS),openroad -version)

$(FLOW_BUILD)/route.key: FORCE
	$(call flow_key,$(FLOW_ROUTE_INPUTS),openroad -version)

$(FLOW_BUILD)/eco.key: FORCE
	$(call flow_key,$(FLOW_ECO_INPUTS),openroad -version)

$(FLOW_BUILD)/antenna.key: FORCE
	$(call flow_key,$(FLOW_ANT_INPUTS),openroad -version)

$(FLOW_BUILD)/final.key: FORCE
	$(call flow_key,$(FLOW_FINAL_INPUTS),klayout -v)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts route eco antenna final check-final clock-report

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/routed.odb
eco: $(FLOW_BUILD)/eco.odb
antenna: $(FLOW_BUILD)/antenna.odb
final: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/cts.key
	$(ORFS) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $@
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts.sdc

# Global routing fails rather than leave overflow, so detailed routing starts
# only from a clean global route, which is kept as a database of its own.
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/route.key
	$(ORFS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/global_routed.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_BUILD)/routed.sdc

FLOW_FILL_RULES = $(FLOW_BUILD)/objects/ihp-sg13g2/cdfe/base/fill.json

$(FLOW_FILL_RULES): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
	@mkdir -p $(dir $@)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['layers']['TopMetal2']; \
	  json.dump(rules, open(sys.argv[2], 'w'), indent=2)" $< $@

# Repairs the slew, capacitance and timing misses of the routed block on its
# extracted parasitics, and reroutes what changed. The last stage reads its
# database in place of the routed one.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/routed.odb $(FLOW_BUILD)/eco.key
	@mkdir -p $(FLOW_BUILD)/reports/eco
	cd $(FLOW_ROOT) && env ECO_DB_IN=$< ECO_DB_OUT=$@.part ECO_REPORTS=$(FLOW_BUILD)/reports/eco \
	  ECO_SDC=constraints/cdfe_flow.sdc ECO_THREADS=$(FLOW_CORES) FLOW_HOME=$(FLOW_HOME) \
	  ECO_SLOW_LIBS="$$($(call FLOW_LIBS,SLOW))" ECO_FAST_LIBS="$$($(call FLOW_LIBS,FAST))" \
	  DONT_USE_CELLS="$$($(call FLOW_PRINT,DONT_USE_CELLS))" FILL_CELLS="$$($(call FLOW_PRINT,FILL_CELLS))" \
	  openroad -exit -no_splash $(FLOW_MK_DIR)/eco.tcl > $(FLOW_BUILD)/reports/eco/eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/reports/eco/eco.log; exit 1; }
	mv $@.part $@

# Repairs the antennas that the ECO's reroute left, on the detailed wires,
# until none is over the ratio. The last stage reads its database.
$(FLOW_BUILD)/antenna.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/antenna.key
	@mkdir -p $(FLOW_BUILD)/reports/antenna
	cd $(FLOW_ROOT) && env ANTENNA_DB_IN=$< ANTENNA_DB_OUT=$@.part ANTENNA_REPORTS=$(FLOW_BUILD)/reports/antenna \
	  ANTENNA_THREADS=$(FLOW_CORES) FILL_CELLS="$$($(call FLOW_PRINT,FILL_CELLS))" \
	  openroad -exit -no_splash $(FLOW_MK_DIR)/antenna_closure.tcl > $(FLOW_BUILD)/reports/antenna/antenna.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/reports/antenna/antenna.log; exit 1; }
	mv $@.part $@

# Decaps take the place of the fill cells that no Metal1 signal shape comes
# near, before the flow's finish reads the database.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/antenna.odb $(FLOW_BUILD)/final.key $(FLOW_FILL_RULES)
	@mkdir -p $(FLOW_BUILD)/reports
	cd $(FLOW_ROOT) && env DECAP_DB_IN=$< DECAP_DB_OUT=$(FLOW_RESULTS)/5_route.odb \
	  openroad -exit -no_splash $(FLOW_MK_DIR)/decaps.tcl > $(FLOW_BUILD)/reports/decaps.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/reports/decaps.log; exit 1; }
	$(ORFS) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/final.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/final.sdc
	cd $(FLOW_ROOT) && klayout -b -r scripts/metal_fill.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd output=$(FLOW_BUILD)/final.part.gds -rd threads=$(FLOW_CORES) -rd layers=$$($(call FLOW_PRINT,CDFE_FILL_LAYERS)) \
	  > $(FLOW_BUILD)/reports/metal_fill.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/reports/metal_fill.log; exit 1; }
	mv $(FLOW_BUILD)/final.part.gds $@

# The final database is held to the spare share and reach, with every cell
# that the clock tree, repair, the ECO and the antenna closure added.
check-final: $(FLOW_BUILD)/final.gds
	cd $(FLOW_ROOT) && CHECK_STAGE=final CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_LIBS="$$($(call FLOW_LIBS,SLOW))" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Reports the latest database with a tree, or the one named by CLOCK_DB, in
# functional mode, where scan_en and test_mode reach no register.
CLOCK_DB  ?= $(lastword $(wildcard $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/routed.odb))
CLOCK_SDC ?= constraints/cdfe_func.sdc

clock-report:
	cd $(FLOW_ROOT) && CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_SLOW_LIBS="$$($(call FLOW_LIBS,SLOW))" CLOCK_FAST_LIBS="$$($(call FLOW_LIBS,FAST))" \
	  openroad -exit -no_splash scripts/clock_report.tcl
