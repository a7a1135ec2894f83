# ==========================================================================
# facade_fsd.toml
# Sign-off of ECO lock_lost_status on the block's shipped layout
# ==========================================================================

# The same limits as the release, and the ECO's own targets below
include = ["signoff/facade_fsd.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "build/eco/lock_lost_status/design.json"
patience = 2

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------
# The copy patched by zero_thresholds and then by this ECO, its synthesis,
# and the layout on zero_thresholds' layout of the block

[files]
synth = "build/eco/lock_lost_status/synth/facade_fsd.v"
def   = "build/eco/lock_lost_status/block/flow/final/facade_fsd.def"
gds   = "build/eco/lock_lost_status/block/flow/final/facade_fsd.gds"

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

[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Metal only
# --------------------------------------------------------------------------
# The same cells in the same places as the shipped layout, fill too, and
# its pins and outline

[frozen]
start = "build/eco/zero_thresholds/block/flow/final/facade_fsd.def"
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
