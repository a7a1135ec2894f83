# ==========================================================================
# facade_fsd_grade.limits.toml
# The 140 MHz speed grade of facade_fsd: a target of release 1.2, not a
# limit of the specification
# ==========================================================================
# The mode func_140 differs from func in its period alone. Its clock,
# port budgets, drivers and loads repeat the specification's entries for
# func, so that sign-off checks the grade's SDC against the same figures.

kind = "block"
kit = "ihp-sg13g2"

# clk_core at 140 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func_140"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.26]

# West edge, front end across a channel (the neighbour's figure in ns)
[[timing.port]]
name = ["fe_*"]
modes = ["func_140"]
input_ns = [0.0, 3.9]

# East edge, abutting equalizer (the neighbour's figure in ns)
[[timing.port]]
name = ["eq_*"]
modes = ["func_140"]
output_ns = [0.0, 3.5]
load_ff = 10

# South edge, tester pins
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func_140"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
load_ff = 20

[[timing.port]]
name = ["clk_core"]
modes = ["func_140"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func_140"]
driver = "sg13g2_buf_4"
load_ff = 10
