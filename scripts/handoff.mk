# ==============================================================================
# handoff.mk           Revision XOR and spare map for the hand-off
# ==============================================================================

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD    = $(or $(FLOW_BUILD),$(HANDOFF_ROOT)/build/flow)
HANDOFF_A1       = $(or $(A1_BUILD),$(HANDOFF_ROOT)/build/a1)
HANDOFF_THREADS ?= $(or $(FLOW_CORES),4)

A0_GDS      ?= $(HANDOFF_BUILD)/final.gds
A1_GDS      ?= $(HANDOFF_A1)/final.gds
XOR_REPORT  ?= $(HANDOFF_A1)/reports/gds_xor.rpt

SPARE_A0_DB ?= $(HANDOFF_BUILD)/final.odb
SPARE_A1_DB ?= $(HANDOFF_A1)/final.odb
SPARE_OUT   ?= doc/spare_map.rst

# Fails on an input that is not set or not there
handoff_input = @test -n "$(2)" || { echo "$(1) is not set"; exit 1; }; \
	test -s "$(2)" || { echo "$(1) $(2) not found"; exit 1; }

.PHONY: gds-xor spare-map antenna-strict macro-drivers

gds-xor:
	$(call handoff_input,A0_GDS,$(A0_GDS))
	$(call handoff_input,A1_GDS,$(A1_GDS))
	@mkdir -p $(dir $(abspath $(XOR_REPORT)))
	cd $(HANDOFF_ROOT) && klayout -b -r scripts/gds_xor.py -rd a0=$(abspath $(A0_GDS)) -rd a1=$(abspath $(A1_GDS)) \
	  -rd threads=$(HANDOFF_THREADS) -rd report=$(abspath $(XOR_REPORT))

# The map of A0 alone is made with SPARE_A1_DB set empty.
spare-map:
	$(call handoff_input,SPARE_A0_DB,$(SPARE_A0_DB))
	$(if $(SPARE_A1_DB),$(call handoff_input,SPARE_A1_DB,$(SPARE_A1_DB)))
	cd $(HANDOFF_ROOT) && env SPARE_A0_DB=$(abspath $(SPARE_A0_DB)) SPARE_A1_DB=$(abspath $(SPARE_A1_DB)) SPARE_OUT=$(abspath $(SPARE_OUT)) \
	  openroad -exit -no_splash scripts/spare_map.tcl

# The kit's antenna deck without its credit for a driver that only a higher
# metal joins, a probe beside the sign-off (scripts/antenna_strict.sh), on
# ANTENNA_GDS, A0's final GDS unless set
ANTENNA_GDS ?= $(A0_GDS)
ANTENNA_OUT ?= $(HANDOFF_ROOT)/build/antenna-strict
antenna-strict:
	$(call handoff_input,ANTENNA_GDS,$(ANTENNA_GDS))
	cd $(HANDOFF_ROOT) && scripts/antenna_strict.sh $(abspath $(ANTENNA_GDS)) $(abspath $(ANTENNA_OUT))

# Flops behind the coefficient macros' A_MEN, A_WEN and A_REN with the source
# of each flop's reset pin, on DRIVERS_DB, A0's final database unless set
DRIVERS_DB ?= $(HANDOFF_BUILD)/final.odb
macro-drivers:
	$(call handoff_input,DRIVERS_DB,$(DRIVERS_DB))
	cd $(HANDOFF_ROOT) && DRIVERS_DB=$(abspath $(DRIVERS_DB)) openroad -exit -no_splash scripts/macro_drivers.tcl
