# ==========================================================================
# repair.tcl
# Port buffers, electrical and setup repair at the slow corner
# ==========================================================================
# Derates and setup uncertainty come from the SDC.

source flow/load.tcl

load_checkpoint $::env(IN)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

puts "repair: before"
report_worst_slack -max
report_tns

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------
# Repair gives each constant pin a tie cell beside it. Neighbouring ties
# are then joined, up to tie_loads pins within tie_reach, which keeps the
# 1,144 constant SRAM pins to some 150 tie cells. The joined ties are
# dont_touch, since later repairs would else split them again. The spares'
# ties stay as they are.
proc join_tie_cells {max_loads reach} {
    set block [ord::get_db_block]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set ties [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master] && ![string match "$::spare_prefix*" [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend ties $master [list $inst [$box xCenter] [$box yCenter]]
        }
    }

    set before 0
    set after 0
    dict for {master entries} $ties {
        set entries [lsort -integer -index 1 $entries]
        set count [llength $entries]
        incr before $count
        set taken [lrepeat $count 0]
        for {set first 0} {$first < $count} {incr first} {
            if {[lindex $taken $first]} {
                continue
            }
            lassign [lindex $entries $first] keeper x y
            set net [[lindex [$keeper getITerms] 0] getNet]
            foreach iterm [$keeper getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    set net [$iterm getNet]
                }
            }
            set loads [expr {[llength [$net getITerms]] - 1}]
            $keeper setDoNotTouch 1
            incr after
            for {set other [expr {$first + 1}]} {$other < $count && $loads < $max_loads} {incr other} {
                lassign [lindex $entries $other] inst other_x other_y
                if {$other_x - $x > $reach} {
                    break
                }
                if {[lindex $taken $other] || abs($other_y - $y) > $reach} {
                    continue
                }
                set other_net NULL
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                        set other_net [$iterm getNet]
                    }
                }
                set moved {}
                foreach iterm [$other_net getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        lappend moved $iterm
                    }
                }
                if {$loads + [llength $moved] > $max_loads} {
                    continue
                }
                foreach iterm $moved {
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $other_net
                lset taken $other 1
                incr loads [llength $moved]
            }
        }
    }
    puts "repair: $before tie cells joined into $after"
}

# Buffers and inverters that timing-driven placement puts on a constant
# net hide its loads from the tie repair: a tree of them behind one
# tie-high cell drove unused RESET_B pins up to 1,000 um apart (3.3 ns of
# slew). Each such tree is dissolved: its loads go to a tie cell of their
# value, and the repair below then gives every constant pin a tie beside
# it. The spares' ties are left out, or their inverters would go too.
proc dissolve_constant_trees {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set front {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match "$::spare_prefix*" [$inst getName]]} {
            continue
        }
        if {$master eq "sg13g2_tiehi" || $master eq "sg13g2_tielo"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend front [list [$iterm getNet] [expr {$master eq "sg13g2_tiehi"}] $inst]
                }
            }
        }
    }
    set cells {}
    set loads {}
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net value tie
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    if {[string match sg13g2_inv_* $master]} {
                        set output_value [expr {!$value}]
                    } else {
                        set output_value $value
                    }
                    lappend cells $inst
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend next [list [$iterm getNet] $output_value $tie]
                        }
                    }
                } else {
                    lappend loads [list $load $value $tie]
                }
            }
        }
        set front $next
    }
    if {![llength $cells]} {
        return 0
    }

    # Loads behind a tree go to a new tie of their value beside the tree's
    # root tie; loads on a tie's own net stay
    set tie_nets [dict create]
    set moved 0
    foreach entry $loads {
        lassign $entry load value tie
        set net [$load getNet]
        set driver_master ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_master [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[string match sg13g2_tie* $driver_master]} {
            continue
        }
        set key "[$tie getName] $value"
        if {![dict exists $tie_nets $key]} {
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$value ? "L_HI" : "L_LO"}]
            set name "[$tie getName]_const[dict size $tie_nets]"
            set new_tie [odb::dbInst_create $block [$db findMaster $master] $name]
            set box [$tie getBBox]
            $new_tie setLocation [$box xMin] [$box yMin]
            $new_tie setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block "${name}_net"]
            [$new_tie findITerm $pin] connect $new_net
            dict set tie_nets $key $new_net
        }
        $load disconnect
        $load connect [dict get $tie_nets $key]
        incr moved
    }
    foreach inst [lsort -unique $cells] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isInputSignal] && [$iterm isOutputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "repair: [llength [lsort -unique $cells]] buffers and inverters on constant nets removed,\
        $moved pins moved to [dict size $tie_nets] new tie cells"
    return [llength $cells]
}
dissolve_constant_trees

# --------------------------------------------------------------------------
# Ports and electrical rules
# --------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_tie_fanout
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
join_tie_cells $tie_loads $tie_reach

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

puts "repair: after"
report_worst_slack -max
report_tns
report_design_area

save_checkpoint $::env(OUT)
