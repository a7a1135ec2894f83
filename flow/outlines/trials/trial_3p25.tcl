# ==========================================================================
# trial_3p25.tcl
# Trial outline of the compact derivative, 2280.48 x 1425.06 um
# ==========================================================================
# Taken to global route to judge the outline (specification, section 9.14).
# The pins are mapped into the outline in its build folder.
set frozen_die              {2280.48 1425.06}
set pin_file                build/trial_3p25/pins_mapped.def
