# ==========================================================================
# power_140.toml
# Power and IR of zero_thresholds' block layout at 140 MHz
# ==========================================================================
# The layout's configuration with the speed grade as the power mode. The
# locked workload, from the copy's cases, runs at 7.14 ns with a strobe
# every 15 cycles, so the figure bounds the chip's power at 140 MHz from
# above. Run with
#   signoff run eco/zero_thresholds/power_140.toml --only power,ir --out DIR

include = ["eco/zero_thresholds/facade_fsd.toml"]
name    = "facade_fsd"

[power]
mode     = "func_140"
workload = "test=workload,cases=cases +period_ns=7.14"
