# ==========================================================================
# compact.tcl
# Layout settings of the compact derivative, facade_fsd_compact
# ==========================================================================
# Only what differs from flow/settings.tcl, which sources this file last
# when OUTLINE_SETTINGS names it. The derivation and the trials are in the
# specification, section 9.14.

# Frozen outline, 8:5, long side east-west: the smallest trial outline that
# routed globally with no overflow, met func_140 at global route and passes
# the floorplan check with the bounds below (trial_2p80_pins)
set frozen_die              {2116.80 1323.00}

# The block's pins mapped by rank into this outline by flow/map_pins.py.
# The fe_* and eq_* groups are centred in their south channels, out of the
# band under the middle pairs' pin edges where the SRAM pin escapes turn
# towards the centre column.
set pin_file                views/compact/facade_fsd_pins_mapped.def
set pin_channel_anchor      middle

# The router holds back less of Metal2 and Metal3, where trial_3p10 ran one
# track short on three gcell edges at the inner corners of the banks
set route_adjustments       {Metal2 0.15 Metal3 0.15 Metal4 0.10 Metal5 0.10}

# Floorplan check bounds, derived from the outline's row capacity: the
# final standard cells may fill the rows to the placer's density (0.62),
# and at the floorplan to that over the block's growth from floorplan to
# final (1.325, release 1.3)
set start_utilization_bound 0.6815
set utilization_bound       0.7598

# Clock sink clusters span at most 300 um. The channels on either side of
# a bank's middle pair lie 418 um apart (two macros, the gap and two
# halos); without the bound one leaf took clock gates in both west
# channels, and the input port's gated registers came 0.20 ns after the
# mean (register skew 0.318 ns against the bound of 0.30 ns).
set clock_cluster_diameter  300
