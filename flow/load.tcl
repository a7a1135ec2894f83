# ==========================================================================
# load.tcl
# Opens a checkpoint with slow-corner timing
# ==========================================================================

source flow/settings.tcl

# The router's own commands, under plain names
source $::env(PNR_COMMANDS)

proc load_checkpoint {checkpoint} {
    foreach library $::slow_libs {
        read_liberty $library
    }
    read_db $checkpoint
    read_sdc $::env(SDC_FILE)
    free_scan_enable
    source $::wire_rc_file
}

# The functional SDC holds scan_en at 0. Layout frees it again so that its
# tree to every SE pin is built and the shift paths get timed and repaired.
proc free_scan_enable {} {
    set port [get_ports -quiet $::scan_enable_port]
    if {[llength $port]} {
        unset_case_analysis $port
    }
}

# Spare flops stay out of the chains
proc scan_flops {} {
    set masters [dict values $::scan_swap]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters && ![string match "$::spare_prefix*" [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc save_checkpoint {checkpoint} {
    file mkdir [file dirname $checkpoint]
    write_db $checkpoint
}
