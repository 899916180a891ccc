# ==============================================================================
# cdfe_b0_design.toml      Revision B0 design, layout, modes and crossings
# ==============================================================================

design   = "$b0/signoff.json"
patience = 4

# The patched copy that make b0 writes, with its own build folder
[vars]
b0 = "build/b0"

[files]
synth = "$b0/build/flow/results/ihp-sg13g2/cdfe/base/1_2_yosys.v"
odb   = "$b0/build/flow/results/ihp-sg13g2/cdfe/base/6_final.odb"
gds   = "$b0/build/flow/final.gds"

# ------------------------------------------------------------------------------
# Revision A0's frame
# ------------------------------------------------------------------------------

# B0 takes A0's place in the die: its outline, pins, pin order and ports are
# A0's final database's. Its cells, placement and wires are its own.
[frozen]
start  = "build/flow/final.odb"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "revision B0 is a lower-power revision of A0 that takes A0's place in the die"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$b0/constraints/cdfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$b0/constraints/cdfe_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave takes a transfer in its setup phase, or in an access phase whose setup fell in reset, so PENABLE adds nothing; registers are words and the byte offset is ignored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.access_request", "u_apb.commit_request", "u_apb.flush_request", "u_pix_ctrl.access_acknowledge", "u_pix_ctrl.commit_acknowledge", "u_pix_ctrl.flush_acknowledge", "u_pix_ctrl.serving", "u_pix_ctrl.stale"]
reason = "requests, acknowledges and the pixel side's serving and reset state of the access, commit and flush handshakes, each through a two-stage synchroniser (specification 9.3)"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
to     = ["u_pix_reset_sync.sync_stage1", "u_pix_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "pixel reset, asserted asynchronously and released through its own two-stage synchroniser (specification 9.2)"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.sync_stage1", "u_apb_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its own two-stage synchroniser (specification 9.2)"

[[crossing]]
scheme = "reset"
from   = ["u_pix_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "the synchronised pixel reset clears the pixel side's state flags, whose fall into the APB domain passes their own synchronisers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.commit_config"]
to     = ["u_pix_ctrl.pending_config"]
reason = "commit registers, loaded only while the commit request is low and stable while it is high; the pixel side loads them once its synchronised request is seen (specification 9.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_write_data", "u_apb.access_write", "u_apb.access_address"]
reason = "access command, address and write data, held while the access request is high; the pixel side takes them once its synchronised request is seen (specification 9.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_ctrl.access_read_data"]
to     = ["u_apb.prdata"]
reason = "read data, loaded before the access acknowledge rises and stable until it falls; PRDATA loads once the synchronised acknowledge is seen (specification 9.3)"

# ------------------------------------------------------------------------------
# Power-intent faults
# ------------------------------------------------------------------------------

# Each patch wastes an SRAM access or clocks a register group for nothing in
# B0's RTL, and a power-intent assertion must then fail the bench. The
# mutants check strips assertions and cannot show this. Most patches edit
# b0/rtl.patch, because B0's RTL is made from it.

# SRAM read strobes
[[fault]]
patch = "b0/faults/delay_read_strobe.patch"     # p_read_strobe
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/coef_read_strobe.patch"      # p_read_strobe
build = "make b0"
fails = "bench"

# Delay store
[[fault]]
patch = "b0/faults/delay_read_always.patch"     # p_read_need
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/delay_read_ungated.patch"    # p_read_need
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/delay_write_stuck.patch"     # p_write_need
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/delay_capture_stuck.patch"   # p_capture_need
build = "make b0"
fails = "bench"

# Coefficient store
[[fault]]
patch = "b0/faults/coef_read_ungated.patch"     # p_macro_need
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/coef_access_all.patch"       # p_access_macro
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/coef_write_stuck.patch"      # p_write_need
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/coef_capture_stuck.patch"    # p_capture_need
build = "make b0"
fails = "bench"

[[fault]]
patch = "b0/faults/coef_lane_load.patch"        # p_lane_need
build = "make b0"
fails = "bench"

# APB held command
[[fault]]
patch = "b0/faults/apb_held_load.patch"         # p_held_need
build = "make b0"
fails = "bench"
