# ==========================================================================
# facade_fsd_compact_power_140.toml
# Sign-off's power check of the derivative at 140 MHz
# ==========================================================================
# The derivative's configuration with the grade as the power mode, as
# signoff/facade_fsd_power_140.toml is for the block. Run with
#   signoff run signoff/facade_fsd_compact_power_140.toml --only power,ir --out DIR

include = ["signoff/facade_fsd_compact.toml"]
name    = "facade_fsd_compact"

[power]
mode     = "func_140"
workload = "test=workload +period_ns=7.14"
