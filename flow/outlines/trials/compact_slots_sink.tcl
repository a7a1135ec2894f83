# ==========================================================================
# compact_slots_sink.tcl
# Trial layout of the compact derivative on the release 1.6 netlist
# ==========================================================================
# The derivative's settings with the peak search placed as release 1.5's
# placer had it, taken to global route (run record "Release 1.6",
# section 4). The pins are the derivative's.
# Its figures are from commit 3a64e10, on the release 1.6 netlist. From
# release 1.7 on, flow/outlines/compact.tcl holds these settings, so on
# a later commit the trial lays out the derivative as it stands.
source flow/outlines/compact.tcl
set pin_file                views/compact/facade_fsd_pins_mapped.def

# Attempt: the pre-cursor slots and their scan held to the top of the
# centre column, between the north SRAMs, where release 1.5's range
# registers stood and every congestion map shows room. Left to the placer
# they went to the north-west channel and drew the operand to the north
# mouth.
set placement_regions {
    slots {804.64 1120.32 1312.16 1311.66}
    {^u_pass_control\.u_peak_search\.(slot_|range_record|peak_magnitude|largest|scan_slot|answer_|precursor_shift)}
}

# Attempt: the operand, which takes the lane result chain's end, fixed
# under the south tier's west column, where release 1.5's placer put it,
# so that the result chain leaves the tiers southwards
set lane_result_sink        {u_pass_control.u_peak_search.operand_i u_pass_control.u_peak_search.operand_q}
