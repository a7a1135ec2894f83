# FACADE-FSD compact derivative: sign-off limits, from the specification
# The same clock, port budgets, layers, IR drop and bench bars as facade_fsd;
# only the outline differs.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk_core, 115 MHz in operation, 25 MHz from the tester
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_core"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# West edge, front end across a channel
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["fe_*"]
modes = ["capture", "shift"]
input_pct = [0.0, 44.83]

# East edge, abutting equalizer
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 10

[[timing.port]]
name = ["eq_*"]
modes = ["capture", "shift"]
output_pct = [0.0, 40.23]
load_ff = 10

# South edge, tester pins
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "capture", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
load_ff = 20

[[timing.port]]
name = ["clk_core"]
modes = ["func", "capture", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained rate at the fastest strobe spacing, and the output deadline
[[goal]]
figure = "bench_input_msps"
min = 7.56

[[goal]]
figure = "bench_max_output_lag_cycles"
max = 7

# Compact outline: the same 8:5 shape, long side east-west, at most
# 3.25 mm2 of die (90.2% of the facade_fsd outline of 3,603,745 um2)
[[goal]]
figure = "die_area_um2"
max = 3250000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605
