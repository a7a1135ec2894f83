# ==========================================================================
# facade_fsd_compact_drc_extra.toml
# The kit's extra DRC rules on the derivative's layout
# ==========================================================================

# Run apart with --only drc, as signoff/facade_fsd_drc_extra.toml is for
# the block
include = ["signoff/facade_fsd_compact.limits.toml", "signoff/facade_fsd_grade.limits.toml"]
design  = "design.json"
name    = "facade_fsd_compact"
patience = 4

[files]
synth = "build/synth/facade_fsd.v"
def   = "build/compact/flow/final/facade_fsd.def"
gds   = "build/compact/flow/final/facade_fsd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
