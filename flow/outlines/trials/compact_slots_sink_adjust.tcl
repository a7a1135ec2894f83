# ==========================================================================
# compact_slots_sink_adjust.tcl
# Trial layout of the compact derivative on the release 1.6 netlist
# ==========================================================================
# compact_slots_sink with less held back on the vertical layers, taken to
# global route (run record "Release 1.6", section 4)
# Its figures are from commit 3a64e10, on the release 1.6 netlist. From
# release 1.7 on, flow/outlines/compact.tcl holds these settings, so on
# a later commit the trial lays out the derivative as it stands.
source flow/outlines/trials/compact_slots_sink.tcl
set pin_file                views/compact/facade_fsd_pins_mapped.def

# Attempt: compact_slots_sink's two gcell edges over capacity lie one track
# short on the vertical layers at the south mouth's inner corners
set route_adjustments       {Metal2 0.10 Metal3 0.15 Metal4 0.05 Metal5 0.10}
