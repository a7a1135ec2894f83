# ==========================================================================
# trial_3p10_corridors.tcl
# Trial outline of the compact derivative, 2225.76 x 1391.04 um
# ==========================================================================
# Taken to global route to judge the outline (specification, section 9.14).
# The pins are mapped into the outline in its build folder.
set frozen_die              {2225.76 1391.04}
set pin_file                build/trial_3p10_corridors/pins_mapped.def

# Attempt: a corridor beside the west middle pair as beside the east one,
# where trial_3p10's congestion map shows the west inner edge as full as
# the east
set corridors               {west east}
