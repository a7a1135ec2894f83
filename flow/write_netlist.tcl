# ==========================================================================
# write_netlist.tcl
# Verilog netlist of a checkpoint, fill cells left out
# ==========================================================================

source flow/settings.tcl

read_db $::env(IN)
write_verilog -remove_cells $fill_cells $::env(OUT)
