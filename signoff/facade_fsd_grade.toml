# ==========================================================================
# facade_fsd_grade.toml
# Sign-off configuration of facade_fsd with the 140 MHz speed grade
# ==========================================================================
# The main configuration, with the mode func_140 beside func. Runs of the
# grade use it until a layout closes the grade; the main configuration
# then names the mode itself.

include = ["signoff/facade_fsd.toml", "signoff/facade_fsd_grade.limits.toml"]
name    = "facade_fsd"

[[mode]]
name = "func_140"
sdc  = ["constraints/facade_fsd.sdc"]

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func_140"]
reason = "outside reset, asserted at once and released through the two-flop reset_sync"
