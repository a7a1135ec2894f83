# ==========================================================================
# facade_fsd.toml
# Sign-off of ECO zero_thresholds on the block's layout
# ==========================================================================

# The block's limits and the speed grade's, and the ECO's own targets below
include = ["signoff/facade_fsd.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "build/eco/zero_thresholds/design.json"
patience = 2

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------
# The patched copy's synthesis and the ECO's layout on release_1.3

[files]
synth = "build/eco/zero_thresholds/synth/facade_fsd.v"
def   = "build/eco/zero_thresholds/block/flow/final/facade_fsd.def"
gds   = "build/eco/zero_thresholds/block/flow/final/facade_fsd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/facade_fsd.sdc"]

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
# Scan and crossings, as in the release
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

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

[power]

# The kit's extra DRC rules run apart, as for the release
[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------
# make release_views ECO_LAYOUT=zero_thresholds/block

[[rebuilt]]
committed = "views/eco/zero_thresholds/block/facade_fsd.lef"
built     = "build/eco/zero_thresholds/block/views/facade_fsd.lef"

[[rebuilt]]
committed = "views/eco/zero_thresholds/block/facade_fsd_*.lib"
built     = "build/eco/zero_thresholds/block/views/facade_fsd_*.lib"

# --------------------------------------------------------------------------
# Faults of the own checks
# --------------------------------------------------------------------------
# The release's faults, planted in the ECO layout's build. The scan swap's
# count of clock gates belongs to the base layout's flow, which the ECO
# does not run again, so it is not planted here.

[[fault]]
name    = "scan_input_tied_low"
build   = "python3 tests/faults/break_scan_chain.py build/eco/zero_thresholds/block/flow"
command = "NETLIST=build/eco/zero_thresholds/block/flow/final/facade_fsd.v CHAIN_LIST=build/eco/zero_thresholds/block/flow/scan_chains.txt WORK=build/eco/zero_thresholds/block/tests/scan_shift tests/scan_shift/run.sh"
says    = "FAIL chain 3"
needs   = ["build/eco/zero_thresholds/block/flow/final/facade_fsd.v",
           "build/eco/zero_thresholds/block/flow/scan_chains.txt"]

# The reset check runs on the patched copy's RTL
[[fault]]
name    = "strobe_high_in_reset"
build   = "patch -d build/eco/zero_thresholds/src -p1 --no-backup-if-mismatch < tests/faults/reset_strobe_high.patch"
command = "make reset_check ECO_LAYOUT=zero_thresholds/block"
says    = "eq_strobe 1 in reset"
needs   = ["build/eco/zero_thresholds/design.json"]

[[fault]]
name    = "lane_register_moved"
build   = "bash tests/faults/move_lane_register.sh build/eco/zero_thresholds/block/flow"
command = "make -o build/eco/zero_thresholds/block/flow/final/facade_fsd.def check_route ECO_LAYOUT=zero_thresholds/block THREADS=4"
says    = "FAIL  every slice and broadcast source register at its site"
needs   = ["build/eco/zero_thresholds/block/flow/final/facade_fsd.def",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.odb",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.slow.spef",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.fast.spef",
           "build/eco/zero_thresholds/block/flow/1_floorplan.def",
           "build/eco/zero_thresholds/block/flow/lane_sites.txt",
           "build/eco/zero_thresholds/block/flow/scan_chains.txt"]

[[fault]]
name    = "reset_parasitics_missing"
build   = "rm build/eco/zero_thresholds/block/flow/final/facade_fsd.slow.spef"
command = "make -o build/eco/zero_thresholds/block/flow/final/facade_fsd.def reset_report ECO_LAYOUT=zero_thresholds/block THREADS=4"
says    = "reset_report: no slow parasitics"
needs   = ["build/eco/zero_thresholds/block/flow/final/facade_fsd.def",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.odb",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.fast.spef"]

# A free spare's output drives a load in the final DEF
[[fault]]
name    = "spare_output_loaded"
build   = "bash tests/faults/load_spare_output.sh build/eco/zero_thresholds/block/flow"
command = "make -o build/eco/zero_thresholds/block/flow/final/facade_fsd.def spare_report ECO_LAYOUT=zero_thresholds/block THREADS=4"
says    = "spare_report: FAIL spare_00_inv_0 Y loaded"
needs   = ["build/eco/zero_thresholds/block/flow/final/facade_fsd.def",
           "build/eco/zero_thresholds/block/flow/spares.txt",
           "build/eco/zero_thresholds/block/flow/spares_in_use.txt"]

# A spare listed in use whose output drives nothing
[[fault]]
name    = "spare_in_use_unloaded"
build   = "echo spare_00_inv_0 >> build/eco/zero_thresholds/block/flow/spares_in_use.txt"
command = "make -o build/eco/zero_thresholds/block/flow/final/facade_fsd.def spare_report ECO_LAYOUT=zero_thresholds/block THREADS=4"
says    = "spare_report: FAIL spare_00_inv_0 Y unloaded, but the spare is listed in use"
needs   = ["build/eco/zero_thresholds/block/flow/final/facade_fsd.def",
           "build/eco/zero_thresholds/block/flow/spares.txt",
           "build/eco/zero_thresholds/block/flow/spares_in_use.txt"]

[[fault]]
name    = "slow_view_as_fast"
build   = "cp build/eco/zero_thresholds/block/views/facade_fsd_slow.lib build/eco/zero_thresholds/block/views/facade_fsd_fast.lib"
command = "VIEWS=build/eco/zero_thresholds/block/views FINAL=build/eco/zero_thresholds/block/flow/final WORK=build/eco/zero_thresholds/block/tests/view_check tests/view_check/run.sh"
says    = "view_check: FAIL fast"
release = true
needs   = ["build/eco/zero_thresholds/block/views/facade_fsd_slow.lib",
           "build/eco/zero_thresholds/block/views/facade_fsd_fast.lib",
           "build/eco/zero_thresholds/block/views/facade_fsd.lef",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.def",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.slow.spef",
           "build/eco/zero_thresholds/block/flow/final/facade_fsd.fast.spef"]

# --------------------------------------------------------------------------
# Metal only
# --------------------------------------------------------------------------
# The same cells in the same places as release_1.3, fill too, and its pins
# and outline

[frozen]
start = "build/flow/final/facade_fsd.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "die_width_um"
min    = 2401.43
max    = 2401.45

[[goal]]
figure = "die_height_um"
min    = 1500.65
max    = 1500.67

[[goal]]
figure = "power_mw"
max    = 34.0

[[goal]]
figure = "placed_cells"
max    = 45000
