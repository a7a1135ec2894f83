# ==========================================================================
# pnr_commands.tcl
# laypnr's own commands under plain names for the flow
# ==========================================================================

# Opens, dead ends and rings by metal alone, as a fault count
proc count_wiring_faults {} {
    check_wiring
}

# Layer range that the routers and later repairs keep to
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Signal wire capacitance of the current corner in farads per metre
proc signal_wire_capacitance {} {
    rsz::wire_signal_capacitance [sta::cmd_corner]
}
