# ==========================================================================
# facade_fsd.toml
# Sign-off configuration of the facade_fsd hard macro
# ==========================================================================

# The specification's limits, and the 140 MHz speed grade's of release 1.2
include = ["signoff/facade_fsd.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "design.json"

# Eight SRAMs and about 40,000 cells on a 3.6 mm2 die
patience = 2

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------
# The router's database format is not OpenROAD's, so the layout is handed
# over as DEF.

[files]
synth = "build/synth/facade_fsd.v"
def   = "build/flow/final/facade_fsd.def"
gds   = "build/flow/final/facade_fsd.gds"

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

# The bench's run named workload gives the activity. The speed grade's
# power configuration runs it at its own period.
[power]

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------
# The kit's extra DRC rules took over an hour on this die in one session,
# and a release run of over 10,000 cells leaves them out too, so the main
# rules alone are run here.

[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------
# make release_views copies them from build/views with a header line of its
# own in place of the router's.

[[rebuilt]]
committed = "views/facade_fsd.lef"
built     = "build/views/facade_fsd.lef"

[[rebuilt]]
committed = "views/facade_fsd_*.lib"
built     = "build/views/facade_fsd_*.lib"

# --------------------------------------------------------------------------
# Faults of the own checks
# --------------------------------------------------------------------------
# Each one plants a bad input that the check of its command must catch.
# needs lists the built files that its build and command read, which a
# fault's copy of a build over 3 GB gets only when listed.

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/faults/break_scan_chain.py"
command = "NETLIST=build/flow/final/facade_fsd.v tests/scan_shift/run.sh"
says    = "FAIL chain 3"
needs   = ["build/flow/final/facade_fsd.v", "build/flow/scan_chains.txt"]

[[fault]]
name    = "strobe_high_in_reset"
patch   = "tests/faults/reset_strobe_high.patch"
command = "tests/reset_check/run.sh"
says    = "eq_strobe 1 in reset"
needs   = []

# The layout is not made again, only checked
[[fault]]
name    = "lane_register_moved"
build   = "bash tests/faults/move_lane_register.sh"
command = "make -o build/flow/final/facade_fsd.def check_route THREADS=4"
says    = "FAIL  every slice and broadcast source register at its site"
needs   = ["build/flow/final/facade_fsd.def", "build/flow/final/facade_fsd.odb",
           "build/flow/final/facade_fsd.slow.spef", "build/flow/final/facade_fsd.fast.spef",
           "build/flow/1_floorplan.def", "build/flow/lane_sites.txt", "build/flow/scan_chains.txt"]

[[fault]]
name    = "reset_parasitics_missing"
build   = "rm build/flow/final/facade_fsd.slow.spef"
command = "make -o build/flow/final/facade_fsd.def reset_report THREADS=4"
says    = "reset_report: no slow parasitics"
needs   = ["build/flow/final/facade_fsd.def", "build/flow/final/facade_fsd.odb",
           "build/flow/final/facade_fsd.fast.spef"]

# The scan swap joins as many inferred clock gates to scan_en as synthesis
# reports, or stops
[[fault]]
name    = "clock_gate_count_differs"
build   = "bash tests/faults/miscount_clock_gates.sh"
command = "make -o build/synth/facade_fsd.v -o build/flow/1_floorplan.odb build/flow/2_scan_swap.odb THREADS=4"
says    = "inferred clock gates joined to scan_en, synthesis reports"
needs   = ["build/flow/1_floorplan.odb", "build/synth/clock_gates.txt"]

# A spare's output drives a load in the final DEF
[[fault]]
name    = "spare_output_loaded"
build   = "bash tests/faults/load_spare_output.sh"
command = "make -o build/flow/final/facade_fsd.def spare_report THREADS=4"
says    = "spare_report: FAIL spare_00_inv_0 Y loaded"
needs   = ["build/flow/final/facade_fsd.def", "build/flow/spares.txt"]

[[fault]]
name    = "slow_view_as_fast"
build   = "cp build/views/facade_fsd_slow.lib build/views/facade_fsd_fast.lib"
command = "tests/view_check/run.sh"
says    = "view_check: FAIL fast"
release = true
needs   = ["build/views/facade_fsd_slow.lib", "build/views/facade_fsd_fast.lib", "build/views/facade_fsd.lef",
           "build/flow/final/facade_fsd.def", "build/flow/final/facade_fsd.slow.spef",
           "build/flow/final/facade_fsd.fast.spef"]

# --------------------------------------------------------------------------
# Frozen outline and pins
# --------------------------------------------------------------------------
# The outline is fixed at RTL freeze: 2401.44 x 1500.66 um, 8:5. Pins keep
# release 1.2's shapes, edges and order. The start holds that release's
# die, rows, SRAMs and pins: with the die and pins alone the check finds no
# cell, and without the rows it reads the core as the die.

[frozen]
start = "views/facade_fsd_pins.def"
keep  = ["pins", "pin_order", "outline"]

[[goal]]
figure = "die_width_um"
min    = 2401.43
max    = 2401.45

[[goal]]
figure = "die_height_um"
min    = 1500.65
max    = 1500.67

# --------------------------------------------------------------------------
# Power and area recovery of release 1.1
# --------------------------------------------------------------------------
# Goals of the release, not limits of the specification: 15% under the
# 40.08 mW of release 1.0 on the workload run, and at most 45,000 placed
# standard cells.

[[goal]]
figure = "power_mw"
max    = 34.0

[[goal]]
figure = "placed_cells"
max    = 45000
