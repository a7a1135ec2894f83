# ==========================================================================
# path_classes.tcl
# Timing ends of one mode and corner, classed by cause
# ==========================================================================
# Reads a routed layout with its extracted parasitics in one session of one
# corner, as sign-off does, and classes every timed end whose slack is
# under BOUND (default 0) by the path's start and end:
#
#   sram_read         from an SRAM's clock (A_DOUT) to a register
#   register_to_sram  to an SRAM input (address, data, mask, enables)
#   lane_loop         inside one lane, to its accumulator
#   broadcast         from the feeder's broadcast registers into the lanes
#   port              from an input port or to an output port
#   clock_gate        to a clock gate's enable
#   scan              to a scan flop's scan data input (shift paths)
#   reset             to a register's asynchronous reset (recovery, removal)
#   other             the rest
#
# For each class it prints the count under the bound, the worst slack and
# the worst path; it also prints the worst SRAM read and register-to-SRAM
# slacks over all ends, met or not.
#
# Environment: ODB, SPEF, SDC_FILE, MODE, CORNER (slow or fast), SIDE (max
# for setup, min for hold), REPORT, and optionally BOUND in ns.

source flow/settings.tcl

set corner $::env(CORNER)
set side   $::env(SIDE)
set mode   $::env(MODE)
set bound  [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 0.0}]
if {$side ni {max min}} {
    error "path_classes: SIDE must be max or min, not $side"
}

foreach library [set ${corner}_libs] {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set classes {sram_read register_to_sram lane_loop broadcast port clock_gate scan reset other}

# Broadcast sources: the feeder's registers that the lane array reads
set broadcast_patterns {}
foreach source $broadcast_sources {
    lappend broadcast_patterns "${source}*"
}

proc is_port {name} {
    expr {[string first / $name] < 0}
}

proc class_of {start end} {
    if {[string match */RESET_B $end]} {
        return reset
    }
    if {[is_port $start] || [is_port $end]} {
        return port
    }
    if {[string match *u_macro/* $start]} {
        return sram_read
    }
    if {[string match *u_macro/* $end]} {
        return register_to_sram
    }
    if {[string match */GATE $end]} {
        return clock_gate
    }
    if {[string match */SCD $end]} {
        return scan
    }
    foreach pattern $::broadcast_patterns {
        if {[string match $pattern $start] && [string match *u_lane_array.g_lane* $end]} {
            return broadcast
        }
    }
    if {[regexp {g_lane\[(\d+)\]\.u_lane\.} $start -> from_lane] &&
        [regexp {g_lane\[(\d+)\]\.u_lane\.accumulator_} $end -> to_lane] &&
        $from_lane == $to_lane} {
        return lane_loop
    }
    return other
}

# --------------------------------------------------------------------------
# Ends under the bound
# --------------------------------------------------------------------------
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $bound]
foreach class $classes {
    set count($class) 0
    set worst($class) ""
}
set total 0
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    set class [class_of $start $end]
    incr count($class)
    incr total
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack $start $end]
    }
}

# The worst end of a setup or hold check, met or not; recovery and removal
# stand in the class reset above
set worst_end ""
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[string match */RESET_B [get_full_name [$path_end pin]]]} {
        continue
    }
    if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
        set worst_end $path_end
    }
}
if {$worst_end eq ""} {
    error "path_classes: no timed end"
}
set worst_start [get_full_name [get_property $worst_end startpoint]]
set worst_pin [get_full_name [$worst_end pin]]
set worst_all [list [expr {[$worst_end slack] * 1e9}] $worst_start $worst_pin \
    [class_of $worst_start $worst_pin]]

# --------------------------------------------------------------------------
# SRAM boundary over all ends
# --------------------------------------------------------------------------
proc worst_through {args} {
    set found [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args]
    if {![llength $found]} {
        return ""
    }
    set path_end [lindex $found 0]
    list [expr {[$path_end slack] * 1e9}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]
}
set macro_outputs [get_pins -quiet *u_macro/A_DOUT*]
set macro_inputs [get_pins -quiet {*u_macro/A_ADDR* *u_macro/A_DIN* *u_macro/A_BM*}]
set macro_enables [get_pins -quiet {*u_macro/A_MEN *u_macro/A_WEN *u_macro/A_REN}]
if {![llength $macro_outputs] || ![llength $macro_inputs] || ![llength $macro_enables]} {
    error "path_classes: no SRAM pins found"
}
set boundary [list \
    sram_read     [worst_through -through $macro_outputs] \
    sram_inputs   [worst_through -to $macro_inputs] \
    sram_enables  [worst_through -to $macro_enables]]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set check [expr {$side eq "max" ? "setup" : "hold"}]
set channel [open $::env(REPORT) w]
puts $channel "# Ends under $bound ns, $check, mode $mode, corner $corner (flow/path_classes.tcl)"
puts $channel [format "%-17s %6s %10s  %s" class ends worst_ns "worst path"]
foreach class $classes {
    if {$count($class)} {
        lassign $worst($class) slack start end
        puts $channel [format "%-17s %6d %10.3f  %s -> %s" $class $count($class) $slack $start $end]
    } else {
        puts $channel [format "%-17s %6d %10s" $class 0 -]
    }
}
puts $channel [format "%-17s %6d" total $total]
puts $channel ""
puts $channel "# SRAM boundary, worst over all ends"
foreach {name entry} $boundary {
    if {$entry eq ""} {
        error "path_classes: no path for $name"
    }
    lassign $entry slack start end
    puts $channel [format "%-17s %10.3f  %s -> %s" $name $slack $start $end]
}
lassign $worst_all slack start end class
puts $channel ""
puts $channel [format "# Worst %s end: %.3f ns, class %s" $check $slack $class]
set reported [list [list overall $start $end]]
foreach class $classes {
    if {$count($class)} {
        lassign $worst($class) slack start end
        lappend reported [list $class $start $end]
    }
}
foreach entry $reported {
    lassign $entry class start end
    puts $channel ""
    puts $channel "# Worst $class path"
    # The start is a register's output, a macro's output or a port
    if {[is_port $start]} {
        set from [list -from [get_ports $start]]
    } else {
        set from [list -through [sta::find_pin $start]]
    }
    if {[is_port $end]} {
        set to [get_ports $end]
    } else {
        set to [get_pins $end]
    }
    # The report's body is built first: the timer runs it in a scope of
    # its own, where this script's variables are not seen
    set command [list report_checks -path_delay $side {*}$from -to $to -format full -digits 3]
    with_output_to_variable text $command
    if {[string trim $text] eq ""} {
        error "path_classes: no report for the worst $class path"
    }
    puts $channel [string trim $text]
}
close $channel
puts "path_classes: $total ends under $bound ns ($check, $mode, $corner), report in $::env(REPORT)"
