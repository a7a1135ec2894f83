# ==========================================================================
# views.tcl
# Timing model, LEF abstract or SDC of one corner
# ==========================================================================
# One corner a session, since a session with several gives the fast model
# the slow clock-to-output. A timing model is written from an SDC without
# set_driving_cell, which would count the clock port's driver into every
# arc. The SDC of the block is written from the full one, in the mode that
# SIGNOFF_MODE names.

source flow/settings.tcl

set corner $::env(CORNER)
foreach library [set ${corner}_libs] {
    read_liberty $library
}
read_db $::env(IN)

# Parasitics ahead of the constraints, as in sign-off, so that the port
# budgets take their reference register from extracted delays
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Time each input of a gate alone, as sign-off does. By default the router
# takes inputs that carry one signal as switching together, such as the
# select and its inverse at the a22oi muxes behind fe_strobe and fe_ctrl,
# and that took up to 35 ps off the early delays in the hold arcs.
if {[info exists ::env(LIBERTY)]} {
    source tools/view_commands.tcl
    time_inputs_apart
    write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $::env(LIBERTY)
}
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 4 $::env(SDC_OUT)
}
