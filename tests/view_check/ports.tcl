# ==========================================================================
# ports.tcl
# Worst slack of each port group
# ==========================================================================

# Group, direction, ports
set port_groups {
    fe       input  fe_*
    scan_in  input  scan_in*
    eq       output eq_*
    scan_out output scan_out*
}

proc worst_slack {side ports direction} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths -path_delay $side $through $ports -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

proc write_port_slack {channel} {
    foreach {group direction pattern} $::port_groups {
        foreach side {max min} check {setup hold} {
            set slack [worst_slack $side [get_ports $pattern] $direction]
            if {$slack eq ""} {
                error "view_check: no $check path at $pattern"
            }
            puts $channel [format "%s %s %.6f" $group $check $slack]
        }
    }
}
