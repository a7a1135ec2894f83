# ==========================================================================
# facade_fsd.sdc
# Timing constraints of facade_fsd for one mode
# ==========================================================================

# Mode from the sign-off session, else the mode that synthesis and layout
# close (FLOW_MODE), else func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne ""} {
    set timing_mode $::env(FLOW_MODE)
} else {
    set timing_mode func
}
if {$timing_mode ni {func func_140 capture shift}} {
    error "facade_fsd.sdc: mode $timing_mode is not func, func_140, capture or shift"
}
set constraints_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Clock and modes
# --------------------------------------------------------------------------

source [file join $constraints_dir clocks.sdc]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
# Every load is set before the first port delay. The timer keeps the
# reduced net models from that point on, so a later set_load is not seen.

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.010 [get_ports eq_*]
set_load 0.020 [get_ports scan_out*]

set_max_fanout 8 [current_design]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which is
# the ideal edge until the tree is built. Read this file again after clock
# tree synthesis, with clock_tree_built set, so the reference pin follows
# the tree.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

source [file join $constraints_dir ports_front_end.sdc]
source [file join $constraints_dir ports_equalizer.sdc]
source [file join $constraints_dir ports_test.sdc]
