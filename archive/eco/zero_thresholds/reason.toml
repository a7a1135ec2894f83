# ==========================================================================
# reason.toml
# The ECO's cases on the frozen design's RTL
# ==========================================================================

# Bench only (make eco_reason): the patched copy with the tree's rtl/
include = ["signoff/facade_fsd.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "build/eco/zero_thresholds/reason/design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
