# ==========================================================================
# trial_2p95.tcl
# Trial outline of the compact derivative, 2171.04 x 1357.02 um
# ==========================================================================
# Taken to global route to judge the outline (specification, section 9.14).
# The pins are mapped into the outline in its build folder.
set frozen_die              {2171.04 1357.02}
set pin_file                build/trial_2p95/pins_mapped.def
