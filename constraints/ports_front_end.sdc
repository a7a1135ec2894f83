# ==========================================================================
# ports_front_end.sdc
# Front-end link inputs on the west edge
# ==========================================================================

# Input budget by mode (ns)
set front_end_input [dict get {
    func     3.900
    func_140 3.900
    capture 17.932
    shift   17.932
} $timing_mode]

set_input_delay {*}$core_edge -max $front_end_input [get_ports fe_*]
set_input_delay {*}$core_edge -min 0.000            [get_ports fe_*]
