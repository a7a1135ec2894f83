# ==========================================================================
# view_commands.tcl
# laypnr's own commands for writing the views
# ==========================================================================

# Gate inputs that carry one signal, timed one at a time as sign-off does
proc time_inputs_apart {} {
    set_joint_inputs 0
}
