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

# The router holds back less of the vertical layers, where the trials ran
# one track short at the inner corners of the banks (trial_3p10 on Metal2
# and Metal3, compact_slots_sink on Metal2 and Metal4)
set route_adjustments       {Metal2 0.10 Metal3 0.15 Metal4 0.05 Metal5 0.10}

# Global route leaves four gcell edges one track over the adjusted capacity
# at the south mouth of the centre column, under the TopMetal1 straps'
# via stacks, where the router still reports free tracks. The detailed
# router routes them with no marker, so they are left to it.
set route_overflow_limit    4

# The long crossings of the middle band gain delay from global to detailed
# route, and sign-off's extraction reads them 45 to 60 ps slower than the
# flow's, so the ECO stages aim 100 ps above zero slack. Sign-off's worst
# func_140 setup slack was +0.011 ns at an aim of 0.05, +0.040 ns at 0.10
# and +0.035 ns at 0.15, each on u_history_1's read data.
set eco_setup_margin        0.10

# Only the centre column and the die-edge strips carry north-south routes
# past the SRAMs. The pre-cursor slots are held to the top of the column,
# between the north SRAMs, and the peak search's operand, which takes the
# lane result chain's end, is fixed under the south tier's west column, so
# that the lanes' traffic leaves the tiers southwards (run record "Release
# 1.6", section 4).
set placement_regions {
    slots {804.64 1120.32 1312.16 1311.66}
    {^u_pass_control\.u_peak_search\.(slot_|range_record|peak_magnitude|largest|scan_slot|answer_|precursor_shift)}
}
set lane_result_sink        {u_pass_control.u_peak_search.operand_i u_pass_control.u_peak_search.operand_q}

# TopMetal1 straps off the middle pairs' inner corners. A strap's rail via
# stacks block about nine of the 26 vertical tracks of its gcell column;
# at this offset the straps nearest the column fall over the west pair and
# in the east halo, which have no rails.
set top_strap_offset        23.92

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
