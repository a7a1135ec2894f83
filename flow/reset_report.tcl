# ==========================================================================
# reset_report.tcl
# Reset tree slack and insertion delay on extracted wires
# ==========================================================================

source flow/corners.tcl

set final  $::env(FINAL)
set mode   $::env(SIGNOFF_MODE)
foreach corner {slow fast} {
    if {![file exists $final/$top_name.$corner.spef]} {
        error "reset_report: no $corner parasitics in $final"
    }
}

load_corners $final/$top_name.odb
read_constraints_on_tree
foreach corner {slow fast} {
    read_spef -corner $corner $final/$top_name.$corner.spef
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc point {inst} {
    set box [$inst getBBox]
    format "%.2f %.2f" [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

# Worst slack of a path report, with its endpoint
proc worst_path {args} {
    with_output_to_variable text {
        report_checks {*}$args -format end -digits 3 -group_path_count 1 -endpoint_path_count 1
    }
    foreach line [split $text \n] {
        if {[regexp {^(\S+) .*\s(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> end - slack]} {
            return [list $slack $end]
        }
    }
    error "reset_report: no path for $args"
}

# --------------------------------------------------------------------------
# Root and tree
# --------------------------------------------------------------------------
# The root is the bypass mux behind the synchronizer's last stage, and its
# select must still be test_mode. Hold buffers that lead a stage only to
# scan data pins, or to the next stage's data pin inside the synchronizer,
# are no part of the reset path.
proc scan_data_only {inst {depth 0}} {
    if {$depth > 20 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
            set other [$load getInst]
            if {[[$other getMaster] isSequential] && [[$load getMTerm] getName] eq "D"
                    && [string match "$::reset_sync_prefix*" [plain_name $other]]} continue
            if {![scan_data_only $other [expr {$depth + 1}]]} { return 0 }
        }
    }
    return 1
}

set roots {}
foreach inst [$block getInsts] {
    if {![string match "$reset_sync_prefix*" [plain_name $inst]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && ![[$other getMaster] isSequential] && $other ni $roots
                    && ![scan_data_only $other]} {
                lappend roots $other
            }
        }
    }
}
if {[llength $roots] != 1} {
    error "reset_report: [llength $roots] cells behind the synchronizer, expected the bypass mux"
}
set root [lindex $roots 0]
set select_net [[$block findBTerm $reset_test_port] getNet]
set bypass 0
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
        set root_pin "[plain_name $root]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm getNet] eq $select_net} {
        set bypass 1
    }
}
if {!$bypass} {
    error "reset_report: [plain_name $root] has no input on $reset_test_port"
}

# Buffers by depth from the root, sinks with their depth
set levels [dict create]
set sinks {}
set depths {}
set front [list [list $root_net 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend sinks "[plain_name $inst]/[[$iterm getMTerm] getName]"
                lappend depths $depth
                continue
            }
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            set wire [expr {[$output getWire] eq "NULL" ? 0 : [[$output getWire] getLength]}]
            dict lappend levels [expr {$depth + 1}] [list [$master getName] \
                [expr {[llength [$output getITerms]] - 1}] [expr {$wire / double($dbu)}] \
                [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
            lappend next [list $output [expr {$depth + 1}]]
        }
    }
    set front $next
}
set root_wire [expr {[$root_net getWire] eq "NULL" ? 0 : [[$root_net getWire] getLength] / double($dbu)}]

# --------------------------------------------------------------------------
# Tree report, functional mode
# --------------------------------------------------------------------------
set report [open $::env(REPORT) a]
set functional_modes {func func_140}
if {$mode in $functional_modes} {
  if {$mode eq "func"} {
    puts $report "# Reset tree of $top_name on extracted wires"
    puts $report [format "root         %s (%s) at %s, select %s" $root_pin \
        [[$root getMaster] getName] [point $root] $reset_test_port]
    foreach inst [$block getInsts] {
        if {[string match "$reset_sync_prefix*" [plain_name $inst]] && [[$inst getMaster] isSequential]} {
            puts $report [format "synchronizer %s at %s" [plain_name $inst] [point $inst]]
        }
    }
    set buffers 0
    set area 0.0
    dict for {level cells} $levels {
        incr buffers [llength $cells]
        foreach cell $cells {
            set area [expr {$area + [lindex $cell 3]}]
        }
    }
    puts $report [format "sinks %d, buffers %d of %.0f um2, levels %d, buffers to a sink %d to %d" \
        [llength $sinks] $buffers $area [dict size $levels] \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    puts $report ""
    puts $report [format "%-5s %7s %-34s %11s %10s %10s" level buffers cells fanout wire_um max_wire_um]
    puts $report [format "%-5s %7d %-34s %11d %10.0f %10.0f" root 1 [[$root getMaster] getName] \
        [expr {[llength [$root_net getITerms]] - 1}] $root_wire $root_wire]
    dict for {level cells} $levels {
        set mix [dict create]
        set fanouts {}
        set wires {}
        foreach cell $cells {
            lassign $cell master fanout wire
            dict incr mix [string map {sg13g2_ ""} $master]
            lappend fanouts $fanout
            lappend wires $wire
        }
        set names {}
        dict for {master count} $mix {
            lappend names "$master x$count"
        }
        puts $report [format "%-5d %7d %-34s %5d to %2d %10.0f %10.0f" [expr {$level - 1}] [llength $cells] [join $names ", "] \
            [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
            [tcl::mathop::+ {*}$wires] [tcl::mathfunc::max {*}$wires]]
    }
    puts $report ""
  } else {
    puts $report ""
    puts $report "# Reset timing of $top_name in mode $mode, on extracted wires"
  }

    # Insertion delay is the late rising arrival at each sink less the one
    # at the root, as the recovery check sees it.
    puts $report [format "%-6s %12s %12s %14s %14s  %s" corner recovery_ns removal_ns \
        insertion_min insertion_max "worst recovery end"]
    set failed 0
    foreach corner {slow fast} {
        lassign [worst_path -path_delay max -scenes $corner -through [get_pins $root_pin]] recovery end
        lassign [worst_path -path_delay min -scenes $corner -through [get_pins $root_pin]] removal
        with_output_to_variable text {
            report_arrival -scene $corner -digits 4 [get_pins $root_pin]
        }
        if {![regexp {r ([0-9.]+):([0-9.]+)} $text -> - root_late]} {
            error "reset_report: no arrival at $root_pin"
        }
        with_output_to_variable text {
            report_checks -path_delay max -scenes $corner -through [get_pins $root_pin] -format end \
                -digits 4 -group_path_count 100000 -endpoint_path_count 1
        }
        set delays {}
        foreach line [split $text \n] {
            if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> arrival]} {
                lappend delays [expr {$arrival - $root_late}]
            }
        }
        if {[llength $delays] != [llength $sinks]} {
            error "reset_report: [llength $delays] timed ends at $corner, [llength $sinks] sinks"
        }
        puts $report [format "%-6s %12.3f %12.3f %14.3f %14.3f  %s" $corner $recovery $removal \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $end]
        if {$recovery < 0 || $removal < 0} {
            set failed 1
        }
    }

    # Assertion into the synchronizer, bound by the constraints
    set sync_pins {}
    foreach inst [$block getInsts] {
        if {[string match "$reset_sync_prefix*" [plain_name $inst]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sync_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    foreach corner {slow fast} {
        lassign [worst_path -path_delay max -scenes $corner -from [get_ports $reset_port] \
            -to [get_pins $sync_pins]] slack end
        puts $report [format "assertion %-4s slack %6.3f ns, %s to %s" $corner $slack $reset_port $end]
        if {$slack < 0} {
            set failed 1
        }
    }
}

# --------------------------------------------------------------------------
# Bypass, test modes
# --------------------------------------------------------------------------
# With test_mode held high the port drives the tree through the mux, under
# the constraints' bound for the test modes.
if {$mode ni $functional_modes} {
    set failed 0
    foreach corner {slow fast} {
        lassign [worst_path -path_delay max -scenes $corner -from [get_ports $reset_port] \
            -through [get_pins $root_pin]] slack end
        puts $report [format "bypass %-7s %-4s slack %6.3f ns, %s to %s" $mode $corner $slack $reset_port $end]
        if {$slack < 0} {
            set failed 1
        }
    }
}
close $report

if {$failed} {
    error "reset_report: negative slack in $mode mode"
}
puts "reset_report: $mode mode done"
