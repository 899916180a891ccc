# ==============================================================================
# cdfe_b0.toml      Sign-off configuration of the CDFE block, revision B0
# ==============================================================================

include = ["signoff/cdfe_b0.limits.toml", "signoff/cdfe_b0_design.toml"]
