# ==========================================================================
# compact_slots_sink_straps.tcl
# Trial layout of the compact derivative on the release 1.6 netlist
# ==========================================================================
# compact_slots_sink_adjust with the TopMetal1 straps moved, taken through
# the flow's global route stage (run record "Release 1.6", section 4)
# Its figures are from commit 3a64e10, on the release 1.6 netlist. From
# release 1.7 on, flow/outlines/compact.tcl holds these settings, so on
# a later commit the trial lays out the derivative as it stands.
source flow/outlines/trials/compact_slots_sink_adjust.tcl
set pin_file                views/compact/facade_fsd_pins_mapped.def

# Attempt: the rail via stacks under each TopMetal1 strap block about nine
# of the 26 vertical tracks of a gcell column, and with the block's offset
# a strap stands 23 um inside the centre column's west edge (x 817.5 um)
# and one in the east corridor (x 1308.9 um), beside the middle pairs'
# inner corners where the last edges lie. At this offset the straps nearest
# the column fall over the west pair (x 790.0 um) and in the east halo
# (x 1319.2 um), which have no rails, and the column's outermost straps
# stand at x 827.8 and 1281.4 um.
set top_strap_offset        23.92
