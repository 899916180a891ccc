# ==============================================================================
# cdfe_b0_workload.toml      Revision B0 power in the workload run's window
# ==============================================================================

# B0's limits judge power in the coef run's window. This configuration takes
# A0's limits, whose power comes from the workload run, so that
# `--only power` gives B0's figure beside A0's released one.
include = ["signoff/cdfe.limits.toml", "signoff/cdfe_b0_design.toml"]
