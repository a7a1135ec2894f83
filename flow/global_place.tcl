# ==========================================================================
# global_place.tcl
# Global placement, a rough pass and a timed pass
# ==========================================================================
# The rough pass (PASS=first) only gives the scan stitch the flops' places.

source flow/load.tcl

load_checkpoint $::env(IN)
set_routing_layers -signal $signal_layers

if {$::env(PASS) eq "first"} {
    # Buffers from synthesis are built again by placement and repair
    remove_buffers
    global_placement -density $first_place_density
} else {
    global_placement -timing_driven -density $place_density
}

save_checkpoint $::env(OUT)
