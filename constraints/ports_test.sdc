# ==========================================================================
# ports_test.sdc
# Tester pins and the asynchronous reset
# ==========================================================================

# Scan budget by mode (ns)
set tester_budget [dict get {
    func     2.175
    func_140 1.785
    capture 10.000
    shift   10.000
} $timing_mode]

# Scan inputs and enable
set_input_delay {*}$core_edge -max $tester_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_edge -min 0.000          [get_ports {scan_in* scan_en}]

# Scan outputs
set_output_delay {*}$core_edge -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.000          [get_ports scan_out*]

# Reset bound by mode (ns)
set reset_bound [dict get {
    func     4.350
    func_140 3.570
    capture 20.000
    shift   20.000
} $timing_mode]

# rst_core_n is asynchronous and has no input delay. Its assertion must
# reach the synchronizer, and in the test modes every register through the
# bypass, within half a period. Removal is cut because the synchronizer, or
# the tester in the test modes, times the release.
#
# Synthesis builds no reset net and sets ::synthesis_run. It gets the same
# budget as a plain input delay instead, because an exception on the reset
# keeps every enable behind a reset register out of clock gating.
if {[info exists ::synthesis_run] && $::synthesis_run} {
    set_input_delay {*}$core_edge [expr {$core_period - $reset_bound}] \
        [get_ports {rst_core_n test_mode}]
} else {
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]
}
