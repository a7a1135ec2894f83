# ==========================================================================
# corners.tcl
# Checkpoints, parasitics and slack at slow and fast corners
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

# The kit's rules are nominal. Each corner scales their capacitance by its
# own factor, as sign-off does. Writes PREFIX.slow.spef and PREFIX.fast.spef.
proc read_corner_parasitics {prefix} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $prefix.nominal.spef

    set nominal [open $prefix.nominal.spef]
    set text [read $nominal]
    close $nominal
    foreach corner {slow fast} {
        set scale [dict get $::rc_scale $corner]
        set spef [open $prefix.$corner.spef w]
        puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $spef
        read_spef -corner $corner $prefix.$corner.spef
    }
    file delete $prefix.nominal.spef
}

# Endpoint and slack of every timed end of one corner
proc end_slacks {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -format end -digits 4 \
            -group_path_count 100000 -endpoint_path_count 1
    }
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            regexp {^\s*(\S+)} $line -> end
            lappend ends [list $end $slack]
        }
    }
    return $ends
}

# Worst slack, total negative slack and ends under a bound
proc corner_slack {corner side {bound 0.0}} {
    set worst ""
    set total 0.0
    set under 0
    foreach end [end_slacks $corner $side] {
        set slack [lindex $end 1]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {$slack < $bound} {
            incr under
        }
    }
    list $worst $total $under
}
