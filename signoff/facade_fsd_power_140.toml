# ==========================================================================
# facade_fsd_power_140.toml
# Sign-off's power check of facade_fsd at the 140 MHz speed grade
# ==========================================================================
# The main configuration with the grade as the power mode: the locked
# workload runs at 7.14 ns (+period_ns of the bench). Its strobe every 15 cycles gives 9.34
# Msample/s, 23.5% above the front end's 7.56, so the figure bounds the
# chip's power at 140 MHz from above. Run with
#   signoff run signoff/facade_fsd_power_140.toml --only power,ir --out DIR

include = ["signoff/facade_fsd.toml"]
name    = "facade_fsd"

[power]
mode     = "func_140"
workload = "test=workload +period_ns=7.14"
