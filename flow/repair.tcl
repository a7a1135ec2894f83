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
# dont_touch, since later repairs would else split them again.
proc join_tie_cells {max_loads reach} {
    set block [ord::get_db_block]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set ties [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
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
