# ==========================================================================
# trial_2p65_pins.tcl
# Trial outline of the compact derivative, 2056.32 x 1285.20 um
# ==========================================================================
# Taken to global route to judge the outline (specification, section 9.14).
# The pins are mapped into the outline in its build folder.
set frozen_die              {2056.32 1285.20}
set pin_file                build/trial_2p65_pins/pins_mapped.def

# Attempt: the router holds back less of Metal2 and Metal3, where the three
# gcell edges over capacity of trial_3p10 lie one track short
set route_adjustments       {Metal2 0.15 Metal3 0.15 Metal4 0.10 Metal5 0.10}

# Attempt: the fe_* and eq_* groups centred in their channels, out of the
# band under the middle pairs' pin edges where the SRAM pin escapes turn
# towards the centre column, and where trial_3p10_adjust's last gcell edge
# over capacity lies
set pin_channel_anchor      middle

# At 2.65 mm2 with the fixes of trial_3p10_pins, one step below
# trial_2p80_pins, which routed globally with no overflow
