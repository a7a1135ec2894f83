# ==========================================================================
# clocks.sdc
# Core clock, variation and test-mode case analysis
# ==========================================================================

# Core clock: func is the main mode at 115 MHz, func_140 the 140 MHz
# speed grade, which differs from func in its period alone
set core_period [dict get {
    func     8.70
    func_140 7.14
    capture 40.00
    shift   40.00
} $timing_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# Propagated once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Test straps
switch -- $timing_mode {
    func -
    func_140 {
        # Operation keeps the reset synchronizer in circuit and every scan
        # mux, clock gate test enable and SRAM enable on its functional input.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    capture {
        # The tester drives reset straight through the bypass. scan_en stays
        # free, so its tree to the scan muxes, clock gates and SRAMs is timed.
        set_case_analysis 1 [get_ports test_mode]
    }
    shift {
        # Shift holds the bypass and every scan mux on its scan input. The
        # clock gates are then open and the SRAMs disabled.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    default {
        # A mode without a branch would be timed with test_mode and scan_en
        # free
        error "clocks.sdc: no test straps for mode $timing_mode"
    }
}
