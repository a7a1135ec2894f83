# ==========================================================================
# facade_fsd_compact.toml
# Sign-off configuration of the compact derivative of the facade_fsd macro
# ==========================================================================
# The same design, constraints and modes as signoff/facade_fsd.toml, laid
# out on the smaller 8:5 outline of flow/outlines/compact.tcl (make
# OUTLINE_SETTINGS=flow/outlines/compact.tcl, build folder build/compact).

# The specification's limits for this outline, and the 140 MHz speed
# grade's of release 1.2
include = ["signoff/facade_fsd_compact.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "design.json"

# Eight SRAMs and about 40,000 cells on a 2.8 mm2 die
patience = 2

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------
# Synthesis is shared with the block; the layout is the derivative's own,
# handed over as DEF.

[files]
synth = "build/synth/facade_fsd.v"
def   = "build/compact/flow/final/facade_fsd.def"
gds   = "build/compact/flow/final/facade_fsd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------
# One SDC serves every mode. It reads SIGNOFF_MODE, which the sign-off
# tool sets for each session.

[[mode]]
name = "func"
sdc  = ["constraints/facade_fsd.sdc"]

# The 140 MHz speed grade: func at 7.14 ns
[[mode]]
name = "func_140"
sdc  = ["constraints/facade_fsd.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/facade_fsd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/facade_fsd.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func", "func_140"]
reason = "outside reset, asserted at once and released through the two-flop reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives every register clear directly"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The bench's run named workload gives the activity
[power]

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------
# As for the block: the kit's extra DRC rules run apart, and a release run
# of over 10,000 cells leaves them out too.

[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------
# make release_views OUTLINE_SETTINGS=flow/outlines/compact.tcl copies them
# from build/compact/views with the generator's header line.

[[rebuilt]]
committed = "views/compact/facade_fsd.lef"
built     = "build/compact/views/facade_fsd.lef"

[[rebuilt]]
committed = "views/compact/facade_fsd_*.lib"
built     = "build/compact/views/facade_fsd_*.lib"

# --------------------------------------------------------------------------
# Faults of the own checks
# --------------------------------------------------------------------------
# The block's faults, planted in this outline's build. needs lists the
# built files that each build and command read, which a fault's copy of a
# build over 3 GB gets only when listed.

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/faults/break_scan_chain.py build/compact/flow"
command = "NETLIST=build/compact/flow/final/facade_fsd.v CHAIN_LIST=build/compact/flow/scan_chains.txt WORK=build/compact/tests/scan_shift tests/scan_shift/run.sh"
says    = "FAIL chain 3"
needs   = ["build/compact/flow/final/facade_fsd.v", "build/compact/flow/scan_chains.txt"]

[[fault]]
name    = "strobe_high_in_reset"
patch   = "tests/faults/reset_strobe_high.patch"
command = "WORK=build/compact/tests/reset_check tests/reset_check/run.sh"
says    = "eq_strobe 1 in reset"
needs   = []

# The layout is not made again, only checked
[[fault]]
name    = "lane_register_moved"
build   = "bash tests/faults/move_lane_register.sh build/compact/flow"
command = "make -o build/compact/flow/final/facade_fsd.def check_route OUTLINE_SETTINGS=flow/outlines/compact.tcl THREADS=4"
says    = "FAIL  every slice and broadcast source register at its site"
needs   = ["build/compact/flow/final/facade_fsd.def", "build/compact/flow/final/facade_fsd.odb",
           "build/compact/flow/final/facade_fsd.slow.spef", "build/compact/flow/final/facade_fsd.fast.spef",
           "build/compact/flow/1_floorplan.def", "build/compact/flow/lane_sites.txt",
           "build/compact/flow/scan_chains.txt"]

[[fault]]
name    = "reset_parasitics_missing"
build   = "rm build/compact/flow/final/facade_fsd.slow.spef"
command = "make -o build/compact/flow/final/facade_fsd.def reset_report OUTLINE_SETTINGS=flow/outlines/compact.tcl THREADS=4"
says    = "reset_report: no slow parasitics"
needs   = ["build/compact/flow/final/facade_fsd.def", "build/compact/flow/final/facade_fsd.odb",
           "build/compact/flow/final/facade_fsd.fast.spef"]

# The scan swap joins as many inferred clock gates to scan_en as synthesis
# reports, or stops
[[fault]]
name    = "clock_gate_count_differs"
build   = "bash tests/faults/miscount_clock_gates.sh"
command = "make -o build/synth/facade_fsd.v -o build/compact/flow/1_floorplan.odb build/compact/flow/2_scan_swap.odb OUTLINE_SETTINGS=flow/outlines/compact.tcl THREADS=4"
says    = "inferred clock gates joined to scan_en, synthesis reports"
needs   = ["build/compact/flow/1_floorplan.odb", "build/synth/clock_gates.txt"]

# A spare's output drives a load in the final DEF
[[fault]]
name    = "spare_output_loaded"
build   = "bash tests/faults/load_spare_output.sh build/compact/flow"
command = "make -o build/compact/flow/final/facade_fsd.def spare_report OUTLINE_SETTINGS=flow/outlines/compact.tcl THREADS=4"
says    = "spare_report: FAIL spare_00_inv_0 Y loaded"
needs   = ["build/compact/flow/final/facade_fsd.def", "build/compact/flow/spares.txt"]

[[fault]]
name    = "slow_view_as_fast"
build   = "cp build/compact/views/facade_fsd_slow.lib build/compact/views/facade_fsd_fast.lib"
command = "VIEWS=build/compact/views FINAL=build/compact/flow/final WORK=build/compact/tests/view_check tests/view_check/run.sh"
says    = "view_check: FAIL fast"
release = true
needs   = ["build/compact/views/facade_fsd_slow.lib", "build/compact/views/facade_fsd_fast.lib",
           "build/compact/views/facade_fsd.lef", "build/compact/flow/final/facade_fsd.def",
           "build/compact/flow/final/facade_fsd.slow.spef", "build/compact/flow/final/facade_fsd.fast.spef"]

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------
# The derivative's pins are the block's, mapped by rank along each edge
# into this outline (flow/map_pins.py), so they keep the block's order but
# not its positions or die.

[frozen]
start = "views/facade_fsd_pins.def"
keep  = ["pin_order"]

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------
# The frozen outline of the derivative (specification, section 9.14), and
# the block's goals of release 1.1: at most 34.0 mW on the workload run and
# at most 45,000 placed standard cells.

[[goal]]
figure = "die_width_um"
min    = 2116.79
max    = 2116.81

[[goal]]
figure = "die_height_um"
min    = 1322.99
max    = 1323.01

[[goal]]
figure = "power_mw"
max    = 34.0

[[goal]]
figure = "placed_cells"
max    = 45000
