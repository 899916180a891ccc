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

.PHONY: test model-test golden golden-check function reset-check scan-flush early signoff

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

# Rebuilds both revisions and their hand-off views from the committed files,
# runs the project's own checks on them and the whole sign-off of each, whose
# figures go to runs/signoff.csv, and then the XOR of their GDS and the spare
# map. It takes hours, so it stays out of CI. A1 is cut, viewed and signed off
# in a sub-make of its own while the A0 sign-off runs (FLOW_CORES plus
# SIGNOFF_CORES threads at most); its output goes to build/a1-signoff.log and
# is shown when both are done. Either sign-off failing stops the target.
signoff: final views check-floorplan check-final reset-check
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FLOW_BUILD)/final.odb
	scripts/scan_flush.sh $(FLOW_BUILD)/final.odb
	$(MAKE) --no-print-directory a1-signoff > build/a1-signoff.log 2>&1 & a1=$$!; \
	  $(SIGNOFF) -j $(SIGNOFF_CORES) --record; a0_status=$$?; \
	  wait $$a1; a1_status=$$?; \
	  echo "== A1 (build/a1-signoff.log) =="; tail -n 80 build/a1-signoff.log; \
	  echo "A0 sign-off exit $$a0_status, A1 make a1-signoff exit $$a1_status"; \
	  test $$a0_status -eq 0 && test $$a1_status -eq 0
	$(MAKE) --no-print-directory gds-xor
	$(MAKE) --no-print-directory spare-map
