# ==========================================================================
# write_def.tcl
# DEF of a stage's database
# ==========================================================================

source flow/settings.tcl

read_db $::env(IN)
write_def $::env(OUT)
