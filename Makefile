# ==============================================================================
# Makefile      CDFE build, test and sign-off targets
# ==============================================================================

SIGNOFF       = signoff run signoff/cdfe.toml
SIGNOFF_CORES ?= 6

include flow/flow.mk
include flow/full.mk
include flow/views.mk
include flow/respin.mk
include eco/a1.mk
include scripts/handoff.mk

# Revision B0's copy, which holds no b0/ of its own
include $(wildcard b0/b0.mk)

.PHONY: test model-test golden golden-check function reset-check scan-flush early signoff a0-signoff a1-check path-classes

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

test: model-test golden-check reset-check function place check-floorplan scan-flush early b0-bench

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

golden:
	python3 model/make_golden.py

golden-check:
	python3 model/make_golden.py --check

reset-check:
	scripts/reset_check.sh

scan-flush: $(FLOW_BUILD)/placed.odb
	scripts/scan_flush.sh $<

function:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_BUILD)/placed.odb
	$(SIGNOFF) -j $(SIGNOFF_CORES) --early $< --out build/signoff/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The release run. From the committed files and an empty build folder it
# builds A0 and, side by side, B0 in A0's die (B0 starts on A0's floorplan),
# runs each revision's own checks, cuts A1 from A0's final database, and signs
# off all three with --release against runs/signoff.csv on this same build,
# at most two sign-offs at a time:
#
#   lane 1: A0 --release, then A1 --release, then A0's extra DRC
#   lane 2: A1's cut and checks, then B0 --release, B0's extra DRC, A1's extra
#           DRC
#
# A release leaves out the kit's extra DRC rules on a block of over 10,000
# cells, so each revision's drc check runs again without --release, with its
# own --out, on the same build. Then the GDS XOR of A1 against A0 and the spare
# map. Lane 2's output goes to build/release-lane2.log and is shown at the
# end. Any step failing stops the target, after both lanes have ended. It
# takes about four hours on 15 cores, so it stays out of CI. The figures of
# each revision are recorded beforehand by make a0-signoff, a1-signoff and
# b0-signoff, each of which runs the whole sign-off with --record.
RELEASE_OUT = build/signoff
B0_RELEASE  = signoff run signoff/cdfe_b0.toml -D b0=$(B0_PATH) -j $(SIGNOFF_CORES)
A1_RELEASE  = signoff run signoff/cdfe_a1.toml -j $(SIGNOFF_CORES)

signoff:
	@mkdir -p build
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory b0-views > build/release-b0-layout.log 2>&1 & b0=$$!; \
	  $(MAKE) --no-print-directory final views; a0_status=$$?; \
	  wait $$b0; b0_status=$$?; \
	  echo "== B0 layout (build/release-b0-layout.log) =="; tail -n 30 build/release-b0-layout.log; \
	  echo "A0 layout exit $$a0_status, B0 layout exit $$b0_status"; \
	  test $$a0_status -eq 0 && test $$b0_status -eq 0
	$(MAKE) --no-print-directory check-floorplan check-final reset-check
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FLOW_BUILD)/final.odb
	scripts/scan_flush.sh $(FLOW_BUILD)/final.odb
	$(MAKE) --no-print-directory b0-check
	rm -f build/release-a1-cut.status
	{ $(MAKE) --no-print-directory a1-final a1-views a1-synth a1-check; status=$$?; echo $$status > build/release-a1-cut.status; \
	  test $$status -eq 0 \
	  && $(B0_RELEASE) --release --out $(B0_PATH)/signoff/release \
	  && $(B0_RELEASE) --only drc --out $(B0_PATH)/signoff/extra-drc \
	  && $(A1_RELEASE) --only drc --out $(RELEASE_OUT)/a1-extra-drc; } > build/release-lane2.log 2>&1 & lane2=$$!; \
	  $(SIGNOFF) -j $(SIGNOFF_CORES) --release --out $(RELEASE_OUT)/a0-release; a0_status=$$?; \
	  while [ ! -s build/release-a1-cut.status ] && kill -0 $$lane2 2>/dev/null; do sleep 30; done; \
	  if [ "$$(cat build/release-a1-cut.status 2>/dev/null)" = 0 ]; then \
	    $(A1_RELEASE) --release --out $(RELEASE_OUT)/a1-release; a1_status=$$?; \
	  else echo "A1's cut or checks failed: A1 is not signed off"; a1_status=1; fi; \
	  $(SIGNOFF) -j $(SIGNOFF_CORES) --only drc --out $(RELEASE_OUT)/a0-extra-drc; a0_drc_status=$$?; \
	  wait $$lane2; lane2_status=$$?; \
	  echo "== lane 2: A1 cut and checks, B0 release, extra DRC of B0 and A1 (build/release-lane2.log) =="; \
	  grep -E "^(PASS|FAIL|N/A|SIGNOFF|SCAN FLUSH|RESET CHECK)" build/release-lane2.log; \
	  echo "A0 release exit $$a0_status, A1 release exit $$a1_status, A0 extra DRC exit $$a0_drc_status, lane 2 exit $$lane2_status"; \
	  test $$a0_status -eq 0 && test $$a1_status -eq 0 && test $$a0_drc_status -eq 0 && test $$lane2_status -eq 0
	$(MAKE) --no-print-directory gds-xor
	$(MAKE) --no-print-directory spare-map

# Worst setup path to each endpoint by launching and capturing unit, with the
# clock arrivals and skew of each class (slow corner): PATHS_DB, and PATHS_SPEF
# for extracted wires (placement parasitics without it)
PATHS_SDC  ?= constraints/cdfe_func.sdc
PATHS_SPEF ?=
path-classes:
	cd $(FLOW_ROOT) && PATHS_DB=$(PATHS_DB) PATHS_SDC=$(PATHS_SDC) PATHS_SPEF=$(PATHS_SPEF) \
	  PATHS_LIBS="$$($(call FLOW_LIBS,SLOW))" openroad -exit -no_splash scripts/path_classes.tcl

# A1's own checks, as a1-signoff runs them before its sign-off
a1-check: a1-final a1-synth
	scripts/reset_check.sh "$$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name \
	  for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" $(A1_BUILD))"
	SCAN_BUILD=$(A1_BUILD)/scan scripts/scan_flush.sh $(A1_BUILD)/final.odb

# A0's whole sign-off, whose figures go to runs/signoff.csv
a0-signoff: final views check-floorplan check-final reset-check
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FLOW_BUILD)/final.odb
	scripts/scan_flush.sh $(FLOW_BUILD)/final.odb
	$(SIGNOFF) -j $(SIGNOFF_CORES) --record
