# ==========================================================================
# drc_extra_compact.toml
# The kit's extra DRC rules on zero_thresholds' compact layout
# ==========================================================================

# Run apart with --only drc, since a release run of this size leaves them
# out and they take hours on this die
include = ["signoff/facade_fsd_compact.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "build/eco/zero_thresholds/design.json"
patience = 4

[files]
synth = "build/eco/zero_thresholds/synth/facade_fsd.v"
def   = "build/eco/zero_thresholds/compact/flow/final/facade_fsd.def"
gds   = "build/eco/zero_thresholds/compact/flow/final/facade_fsd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
