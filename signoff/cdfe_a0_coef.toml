# ==============================================================================
# cdfe_a0_coef.toml      Revision A0 power in the coef run's window
# ==============================================================================

# A0's own configuration, with the power window in which B0's limits judge
# power, so that `--only power` gives A0's figure beside B0's.
include = "signoff/cdfe.toml"

[power]
workload = "test=coef"
from_ns  = "coef_power_from_ns"
to_ns    = "coef_power_to_ns"
