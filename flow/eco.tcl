# ==========================================================================
# eco.tcl
# Repair on extracted wires and reroute of touched nets
# ==========================================================================

source flow/corners.tcl

load_corners $::env(IN)
read_constraints_on_tree
set_routing_layers -signal $signal_layers
set block   [ord::get_db_block]
set reports $::env(REPORTS)
set work    $::env(WORK)
file mkdir $reports $work

# Ends under these bounds and pins within these shares of their limits
# count as violators, the same bounds that the repairs aim at
set bounds  [dict create max $eco_setup_margin min $hold_margin]
set margins [dict create max_slew $repair_slew_margin max_capacitance $repair_cap_margin]

source flow/snapshots.tcl

# --------------------------------------------------------------------------
# Violators
# --------------------------------------------------------------------------
# Pins whose slew or load is over its limit less the repair margin
proc limit_violators {corner check} {
    set share [expr {1.0 - [dict get $::margins $check] / 100.0}]
    with_output_to_variable text {
        report_check_types -$check -scenes $corner -max_count 1000000 -digits 4
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line \
                -> pin limit value]} {
            if {$limit > 0 && $value > $limit * $share} {
                lappend pins [list $pin $value $limit]
            }
        }
    }
    return $pins
}

# Figures of both corners and the violators behind them
proc measure {} {
    set figures [dict create]
    foreach corner {slow fast} {
        foreach side {max min} {
            set bound [dict get $::bounds $side]
            set worst ""
            set total 0.0
            set ends {}
            foreach end [end_slacks $corner $side] {
                lassign $end name slack
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
                if {$slack < $bound} {
                    lappend ends $end
                }
            }
            dict set figures $corner $side [list $worst $total [lsort -real -index 1 $ends]]
        }
        foreach check {max_slew max_capacitance} {
            dict set figures $corner $check [limit_violators $corner $check]
        }
    }
    return $figures
}

proc violator_count {figures corner kind} {
    if {$kind in {max min}} {
        return [llength [lindex [dict get $figures $corner $kind] 2]]
    }
    llength [dict get $figures $corner $kind]
}

proc kind_fails {figures kind} {
    expr {[violator_count $figures slow $kind] + [violator_count $figures fast $kind] > 0}
}

proc violator_total {figures} {
    set total 0
    foreach corner {slow fast} {
        foreach kind {max min max_slew max_capacitance} {
            incr total [violator_count $figures $corner $kind]
        }
    }
    return $total
}

# --------------------------------------------------------------------------
# Before
# --------------------------------------------------------------------------
set start [clock seconds]
read_corner_parasitics $work/before
set before [measure]
set failing [violator_total $before]
puts "eco: $failing violators on [file tail $::env(IN)]"

set states_before [cell_states]
set pins_before   [net_pins]
set sums_before   [wire_sums]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Sizing and buffers only. Cell moves and logic rebuilds are left to the
# stages ahead of routing, so that no other cell leaves its site.
if {$failing} {
    dict for {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -start_incremental

    if {[kind_fails $before max_slew] || [kind_fails $before max_capacitance]} {
        repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    }
    if {[kind_fails $before max]} {
        repair_timing -setup -setup_margin $eco_setup_margin \
            -skip_pin_swap -skip_gate_cloning -skip_cell_moves
    }
    if {[kind_fails $before min]} {
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    }
}

# --------------------------------------------------------------------------
# Changes
# --------------------------------------------------------------------------
set states_after [cell_states]
set sized   {}
set added   {}
set removed {}
dict for {name state} $states_after {
    if {![dict exists $states_before $name]} {
        lappend added [list $name [lindex $state 0]]
    } elseif {[lindex $state 0] ne [lindex [dict get $states_before $name] 0]} {
        lappend sized [list $name [lindex [dict get $states_before $name] 0] [lindex $state 0]]
    }
}
dict for {name state} $states_before {
    if {![dict exists $states_after $name]} {
        lappend removed [list $name [lindex $state 0]]
    }
}
set changes [expr {[llength $sized] + [llength $added] + [llength $removed]}]

# --------------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------------
# Every other cell is LOCKED for the legalizer and gets its own status
# back afterwards. The slice and broadcast registers (FIRM) and the macros
# stay LOCKED even when resized, so that none leaves its site.
set resized [dict create]
foreach entry $sized {
    dict set resized [lindex $entry 0] 1
}
if {$changes} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states_before $name]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {![dict exists $resized $name] || $status in {FIRM FIXED}} {
            lappend held [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

set moved {}
set states_after [cell_states]
dict for {name state} $states_before {
    if {![dict exists $states_after $name]} {
        continue
    }
    lassign $state - x y orient status
    lassign [dict get $states_after $name] - new_x new_y new_orient
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
        if {$status in {FIRM FIXED}} {
            error "eco: $status cell [plain $name] moved from ($x $y $orient) to ($new_x $new_y $new_orient)"
        }
        lappend moved $name
    }
}

# --------------------------------------------------------------------------
# Touched nets
# --------------------------------------------------------------------------
# Nets whose pins changed, and every net of a cell that was resized or
# moved, since its pin shapes are no longer where the wire ends
set pins_after [net_pins]
set touched [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [concat [dict keys $resized] $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
if {$failing} {
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    if {[dict size $touched]} {
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer    $top_layer \
            -output_drc           $reports/eco_drc.rpt \
            -verbose 1
    }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set report [open $reports/eco_drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco_antenna.txt]

# Wires of nets that the ECO did not touch, changed by the router
set sums_after [wire_sums]
set disturbed {}
dict for {name sum} $sums_before {
    if {[dict exists $touched $name]} {
        continue
    }
    if {![dict exists $sums_after $name] || [dict get $sums_after $name] ne $sum} {
        lappend disturbed $name
    }
}

# Saved ahead of the second extraction, as in the final stage
save_checkpoint $::env(OUT)
file delete {*}[glob -nocomplain $work/before.*.spef]

# --------------------------------------------------------------------------
# After
# --------------------------------------------------------------------------
if {$changes} {
    read_corner_parasitics $work/after
    set after [measure]
    file delete {*}[glob -nocomplain $work/after.*.spef]
} else {
    set after $before
}
set left [violator_total $after]
set seconds [expr {[clock seconds] - $start}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
proc row {report args} {
    puts $report [format "%-6s %-15s %10s %10s %10s %10s %10s %10s" {*}$args]
}

set report [open $reports/eco.txt w]
puts $report "# ECO on [file tail $::env(IN)], extracted parasitics at both corners"
puts $report "# Violators: setup slack under $eco_setup_margin ns, hold slack under $hold_margin ns,"
puts $report "# slew over [expr {100 - $repair_slew_margin}]% and load over [expr {100 - $repair_cap_margin}]% of the limit"
puts $report ""
row $report corner check wns_before tns_before viol_before wns_after tns_after viol_after
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [dict get $before $corner $side] worst total ends
        lassign [dict get $after $corner $side] new_worst new_total new_ends
        row $report $corner $check [format %.3f $worst] [format %.3f $total] [llength $ends] \
            [format %.3f $new_worst] [format %.3f $new_total] [llength $new_ends]
    }
    foreach check {max_slew max_capacitance} {
        row $report $corner $check - - [violator_count $before $corner $check] \
            - - [violator_count $after $corner $check]
    }
}
puts $report ""
puts $report [format "%-32s %d" "cells sized" [llength $sized]]
puts $report [format "%-32s %d" "cells added" [llength $added]]
puts $report [format "%-32s %d" "cells removed" [llength $removed]]
puts $report [format "%-32s %d" "sized cells moved" [llength $moved]]
puts $report [format "%-32s %d" "nets rerouted" [dict size $touched]]
puts $report [format "%-32s %d" "other nets with changed wires" [llength $disturbed]]
puts $report [format "%-32s %d" "route markers after" $markers]
puts $report [format "%-32s %d" "wiring faults after" $faults]
puts $report [format "%-32s %d" "antenna violations after" $antennas]
puts $report [format "%-32s %d s" "run time" $seconds]

puts $report "\n# Violators before"
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        foreach end [lindex [dict get $before $corner $side] 2] {
            puts $report [format "%-6s %-15s %-60s %8.3f" $corner $check {*}$end]
        }
    }
    foreach check {max_slew max_capacitance} {
        foreach pin [dict get $before $corner $check] {
            lassign $pin name value limit
            puts $report [format "%-6s %-15s %-60s %8.4f of %.4f" $corner $check $name $value $limit]
        }
    }
}
puts $report "\n# Cells sized: instance, old master, new master"
foreach entry $sized {
    lassign $entry name old new
    puts $report [format "%-60s %-20s %s" [plain $name] $old $new]
}
puts $report "\n# Cells added: instance, master"
foreach entry $added {
    lassign $entry name master
    puts $report [format "%-60s %s" [plain $name] $master]
}
puts $report "\n# Cells removed: instance, master"
foreach entry $removed {
    lassign $entry name master
    puts $report [format "%-60s %s" [plain $name] $master]
}
puts $report "\n# Sized cells moved"
foreach name $moved {
    puts $report [plain $name]
}
puts $report "\n# Nets rerouted"
foreach name [lsort [dict keys $touched]] {
    puts $report [plain $name]
}
puts $report "\n# Other nets with changed wires"
foreach name $disturbed {
    puts $report [plain $name]
}
close $report

puts "eco: $changes changes"
puts "eco: [llength $sized] sized, [llength $added] added, [llength $removed] removed,\
    [dict size $touched] nets rerouted, [llength $disturbed] other wires changed"
puts "eco: $markers markers, $faults wiring faults, $antennas antenna violations, $left violators left"
if {$markers || $faults} {
    error "eco: routing left $markers markers and $faults wiring faults"
}
