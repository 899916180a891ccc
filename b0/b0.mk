# ==============================================================================
# b0.mk               Revision B0 copy, bench, layout and sign-off
# ==============================================================================

# Revision B0 is built as a patched copy of the released sources in a folder
# of its own, so that A0's rtl/, flow/ and constraints/ stay as released and
# A0 and A1 still build to their recorded figures. The copy is a whole project
# tree (Makefile, flow, constraints, scripts, RTL), whose own make builds B0's
# layout in its own build folder. The bench, its golden vectors and the model
# are not copied: B0's design file names the project's own, so that B0 runs
# exactly the bench that A0 runs.

B0_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
B0_ROOT    := $(abspath $(B0_MK_DIR)/..)
B0_BUILD   ?= $(B0_ROOT)/build/b0
B0_CORES   ?= 4
B0_DIR      = $(abspath $(B0_BUILD))

# Sign-off reads the copy from the project's root.
B0_PATH     = $(patsubst $(B0_ROOT)/%,%,$(B0_DIR))
B0_TREE     = Makefile design.json rtl flow constraints scripts eco
B0_PATCHES  = $(sort $(wildcard $(B0_MK_DIR)/*.patch))
B0_SOURCES  = $(patsubst $(B0_ROOT)/%,%,$(sort $(B0_ROOT)/Makefile $(B0_ROOT)/design.json \
                $(wildcard $(B0_ROOT)/rtl/* $(B0_ROOT)/flow/* $(B0_ROOT)/constraints/* $(B0_ROOT)/scripts/* $(B0_ROOT)/eco/*) \
                $(B0_PATCHES) $(B0_MK_DIR)/b0_design.py))

# The copy's own build folder, where its make writes every stage
B0_FLOW     = $(B0_DIR)/build/flow
# The copy's stage keys list the variables set on make's command line, so the
# copy's make gets FLOW_CORES alone, which the keys leave out.
B0_MAKE     = env MAKEFLAGS= $(MAKE) --no-print-directory -C $(B0_DIR) FLOW_CORES=$(FLOW_CORES)

# A0's frame: die, core, macro placement and pins come from A0's floorplan,
# which the A0 flow leaves unchanged to its final database; the sign-off's
# [frozen] table and make b0-frame hold B0 to A0's final database.
B0_A0_FRAME_DB ?= $(FLOW_BUILD)/floorplan.odb
B0_A0_FINAL_DB ?= $(FLOW_BUILD)/final.odb

.PHONY: b0 b0-bench b0-function b0-synth b0-place b0-cts b0-final b0-views b0-frame b0-frame-fault b0-signoff b0-check
FORCE:

b0: $(B0_DIR)/signoff.json

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is made again only when the sha256 of an input changes; its build
# folder stays, and the copy's stage keys decide what is rebuilt.
$(B0_DIR)/b0.key: FORCE
	@mkdir -p $(@D)
	@cd $(B0_ROOT) && sha256sum $(B0_SOURCES) > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@ && echo "Key $(notdir $@) changed"; fi

$(B0_DIR)/signoff.json: $(B0_DIR)/b0.key
	cd $(@D) && rm -rf $(B0_TREE) signoff.json
	cd $(B0_ROOT) && cp -r $(B0_TREE) $(@D)/
	for patch in $(B0_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	cd $(B0_ROOT) && python3 b0/b0_design.py $(B0_PATH)

# A0's outline, written again only when it changes. A0's floorplan is read
# where it lies and never remade from here: A0's stage keys list the variables
# of this make's command line, which differ from those of A0's own make.
$(B0_DIR)/a0_outline.txt: $(B0_DIR)/signoff.json FORCE
	@test -s $(B0_A0_FRAME_DB) || { echo "$(B0_A0_FRAME_DB) not found: make floorplan first"; exit 1; }
	cd $(B0_ROOT) && env FRAME_DB=$(B0_A0_FRAME_DB) FRAME_OUT=$@.part openroad -exit -no_splash b0/a0_outline.tcl > /dev/null
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@ && echo "A0 outline: $$(cat $@)"; fi

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

b0-bench: b0
	cd $(B0_ROOT) && signoff run signoff/cdfe_b0.toml -D b0=$(B0_PATH) -j $(B0_CORES) \
	  --only design,bench --out $(B0_PATH)/signoff/bench

b0-function: b0
	cd $(B0_ROOT) && signoff run signoff/cdfe_b0.toml -D b0=$(B0_PATH) -j $(B0_CORES) \
	  --only lock,design,bench,coverage,mutants --out $(B0_PATH)/signoff/function

# ------------------------------------------------------------------------------
# Layout in the copy
# ------------------------------------------------------------------------------

b0-synth: b0
	$(B0_MAKE) synth

b0-place: b0 $(B0_DIR)/a0_outline.txt
	$(B0_MAKE) place check-floorplan

b0-cts: b0 $(B0_DIR)/a0_outline.txt
	$(B0_MAKE) cts

b0-final: b0 $(B0_DIR)/a0_outline.txt
	$(B0_MAKE) final check-floorplan check-final

b0-views: b0-final
	$(B0_MAKE) views

# B0's frame against A0's final database: outline, ports, pin shapes and
# macros. b0-frame-fault shows the check failing on one pin moved by two
# tracks in a copy of A0's database.
b0-frame: b0-final
	cd $(B0_ROOT) && FRAME_BUILD=$(B0_DIR)/frame scripts/frame_check.sh $(B0_A0_FINAL_DB) $(B0_FLOW)/final.odb

b0-frame-fault:
	@test -s $(B0_A0_FINAL_DB) || { echo "$(B0_A0_FINAL_DB) not found"; exit 1; }
	@mkdir -p $(B0_DIR)/frame-fault
	cd $(B0_ROOT) && FRAME_DB=$(B0_A0_FINAL_DB) FRAME_PIN="apb_pwdata[5]" FRAME_OUT=$(B0_DIR)/frame-fault/moved.odb \
	  openroad -exit -no_splash scripts/frame_move_pin.tcl > $(B0_DIR)/frame-fault/move.log 2>&1
	cd $(B0_ROOT) && if FRAME_BUILD=$(B0_DIR)/frame-fault scripts/frame_check.sh $(B0_A0_FINAL_DB) $(B0_DIR)/frame-fault/moved.odb; \
	  then echo "frame check passed a moved pin"; exit 1; else echo "frame check failed on the moved pin, as it must"; fi

# The copy's own checks of the final database
b0-check: b0-final b0-frame
	$(B0_MAKE) reset-check
	$(B0_MAKE) clock-report CLOCK_DB=$(B0_FLOW)/final.odb
	cd $(B0_DIR) && scripts/scan_flush.sh $(B0_FLOW)/final.odb

# The whole run writes B0's figures to runs/signoff.csv, as A0's and A1's do.
b0-signoff: b0-views b0-check
	cd $(B0_ROOT) && signoff run signoff/cdfe_b0.toml -D b0=$(B0_PATH) -j $(SIGNOFF_CORES) --record --out $(B0_PATH)/signoff/whole
