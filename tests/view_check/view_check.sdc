# ==========================================================================
# view_check.sdc
# Block port budgets around the black box, func mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name clk_core -period 8.70 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_propagated_clock [all_clocks]

# The timing model gives clock-to-output at nominal delay, so the block's
# own 5% derates are applied here. Its setup and hold arcs are already
# derated, and -cell_delay leaves check arcs alone.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports eq_*]
set_load 0.020 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The block counts its budgets from the clock arrival at its reference
# register, late for the longest paths and early for the shortest. Inside
# the block an output's budget is measured up to that arrival, so here it
# is shortened by it.
set early $::reference_early
set late  $::reference_late

set_input_delay  -clock clk_core -max [expr {3.900 + $late}]  [get_ports fe_*]
set_input_delay  -clock clk_core -min [expr {0.000 + $early}] [get_ports fe_*]
set_output_delay -clock clk_core -max [expr {3.500 - $late}]  [get_ports eq_*]
set_output_delay -clock clk_core -min [expr {0.000 - $early}] [get_ports eq_*]

set_input_delay  -clock clk_core -max [expr {2.175 + $late}]  [get_ports scan_in*]
set_input_delay  -clock clk_core -min [expr {0.000 + $early}] [get_ports scan_in*]
set_output_delay -clock clk_core -max [expr {2.175 - $late}]  [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {0.000 - $early}] [get_ports scan_out*]
