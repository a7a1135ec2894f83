# ==========================================================================
# facade_fsd_drc_extra.toml
# The kit's extra DRC rules on the block layout
# ==========================================================================

# Run apart with --only drc, since a release run of this size leaves them
# out and they take hours on this die
include = ["signoff/facade_fsd.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "design.json"
name    = "facade_fsd"
patience = 4

[files]
synth = "build/synth/facade_fsd.v"
def   = "build/flow/final/facade_fsd.def"
gds   = "build/flow/final/facade_fsd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
