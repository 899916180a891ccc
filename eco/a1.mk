# ==============================================================================
# a1.mk               Revision A1 copy, bench and synthesis
# ==============================================================================

A1_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
A1_ROOT    := $(abspath $(A1_MK_DIR)/..)
A1_BUILD   ?= $(A1_ROOT)/build/a1
A1_CORES   ?= 4
A1_DIR      = $(abspath $(A1_BUILD))

# Sign-off reads the copy from the project's root, so a copy inside the
# checkout is named from there.
A1_PATH     = $(patsubst $(A1_ROOT)/%,%,$(A1_DIR))
A1_PATCHES  = $(addprefix $(A1_MK_DIR)/,rtl.patch bench.patch model.patch)
A1_SOURCES  = $(patsubst $(A1_ROOT)/%,%,$(sort $(wildcard $(A1_ROOT)/rtl/*.sv $(A1_ROOT)/tb/*.sv \
                $(A1_ROOT)/model/*.py $(A1_ROOT)/tests/cases/golden/*) $(A1_PATCHES) \
                $(A1_ROOT)/design.json $(A1_MK_DIR)/a1_design.py))

.PHONY: a1 a1-test a1-bench a1-synth FORCE
FORCE:

a1: $(A1_DIR)/signoff.json

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is made again only when the sha256 of an input changes.
$(A1_DIR)/a1.key: FORCE
	@mkdir -p $(@D)
	@cd $(A1_ROOT) && sha256sum $(A1_SOURCES) > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@ && echo "Key $(notdir $@) changed"; fi

# Golden vectors come from the patched generator, and signoff.json is the
# copy's design.json with paths from the project's root.
$(A1_DIR)/signoff.json: $(A1_DIR)/a1.key
	cd $(@D) && rm -rf rtl tb model tests design.json signoff.json
	cd $(A1_ROOT) && cp -r rtl tb model design.json $(@D)/ && mkdir -p $(@D)/tests && cp -r tests/cases $(@D)/tests/
	rm -rf $(@D)/model/__pycache__
	for patch in $(A1_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	cd $(@D) && python3 model/make_golden.py
	cd $(A1_ROOT) && python3 eco/a1_design.py $(A1_PATH)

# ------------------------------------------------------------------------------
# Checks and synthesis of the copy
# ------------------------------------------------------------------------------

a1-test: a1
	cd $(A1_DIR) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

a1-bench: a1
	cd $(A1_ROOT) && signoff run signoff/cdfe_a1.toml -D a1=$(A1_PATH) -j $(A1_CORES) \
	  --only design,bench --out $(A1_PATH)/signoff/bench

# The netlist that files.synth of signoff/cdfe_a1.toml names
a1-synth: a1
	$(MAKE) --no-print-directory -C $(A1_ROOT) synth FLOW_JSON=$(A1_DIR)/design.json \
	  FLOW_BUILD=$(A1_DIR)/synth FLOW_CORES=$(A1_CORES)
