# ==========================================================================
# ports_equalizer.sdc
# Equalizer link outputs on the east edge
# ==========================================================================

# Output budget by mode (ns)
set equalizer_output [dict get {
    func     3.500
    func_140 3.500
    capture 16.092
    shift   16.092
} $timing_mode]

set_output_delay {*}$core_edge -max $equalizer_output [get_ports eq_*]
set_output_delay {*}$core_edge -min 0.000             [get_ports eq_*]
