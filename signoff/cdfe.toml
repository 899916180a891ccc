# ==============================================================================
# cdfe.toml      Sign-off configuration of the CDFE block, revision A0
# ==============================================================================

include  = "signoff/cdfe.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/cdfe/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/cdfe/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/cdfe/base/6_final.gds"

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
sdc  = ["constraints/cdfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdfe_shift.sdc"]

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
