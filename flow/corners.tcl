# ==========================================================================
# corners.tcl
# Opens a checkpoint with slow and fast corners
# ==========================================================================

source flow/load.tcl

proc load_corners {checkpoint} {
    define_corners slow fast
    foreach library $::slow_libs {
        read_liberty -corner slow $library
    }
    foreach library $::fast_libs {
        read_liberty -corner fast $library
    }
    read_db $checkpoint
    read_sdc $::env(SDC_FILE)
    free_scan_enable
    source $::wire_rc_file
}

# Constraints again once the tree stands, so that the port budgets follow
# the mean register arrival
proc read_constraints_on_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    free_scan_enable
}
