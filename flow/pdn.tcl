# ==========================================================================
# pdn.tcl
# Supply grid on Metal1, Metal5 and TopMetal1
# ==========================================================================

source flow/load.tcl

load_checkpoint $::env(IN)

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
# The SRAM array supply VDDARRAY! joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# TopMetal1 straps span the die and are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width \
    -pitch $logic_strap_pitch -offset $logic_strap_offset
add_pdn_stripe -grid core -layer $supply_top_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_top_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_top_layer]

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------
# Dense Metal5 straps cross the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_top_layer]

pdngen

save_checkpoint $::env(OUT)
