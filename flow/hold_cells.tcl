# ==========================================================================
# hold_cells.tcl
# Hold cells of a layout, counted by the pin that each chain of them ends on
# ==========================================================================
# Hold repair names its cells hold<N>, in the tree stage and in the ECO
# stage alike. A chain of hold cells is followed to the pins that it
# drives, and the chain is counted at the first of them that is not
# another hold cell: an SRAM input, a scan flop's scan data input (SCD),
# another pin, or none. Environment: IN (a database), REPORT.

source flow/settings.tcl

read_db $::env(IN)
set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

# Pins that a hold cell's chain ends on
proc chain_ends {inst} {
    set ends {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[is_hold $load_inst]} {
                    lappend queue $load_inst
                } else {
                    lappend ends $load
                }
            }
        }
    }
    return $ends
}

proc end_class {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::sram_master} {
        return sram
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return scan
    }
    return other
}

set counts [dict create sram 0 scan 0 other 0 none 0]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set ends [chain_ends $inst]
    if {![llength $ends]} {
        dict incr counts none
        continue
    }
    # A chain that fans out to several kinds is counted at the first kind
    # in the order sram, scan, other
    set classes [lsort -unique [lmap end $ends {end_class $end}]]
    foreach class {sram scan other} {
        if {$class in $classes} {
            dict incr counts $class
            break
        }
    }
}

set report [open $::env(REPORT) w]
puts $report "# Hold cells of $::env(IN) by the pin that their chain ends on (flow/hold_cells.tcl)"
puts $report [format "%-28s %6d" "hold cells" $total]
puts $report [format "%-28s %6d" "at SRAM inputs" [dict get $counts sram]]
puts $report [format "%-28s %6d" "at scan data pins (SCD)" [dict get $counts scan]]
puts $report [format "%-28s %6d" "at other pins" [dict get $counts other]]
puts $report [format "%-28s %6d" "reaching no pin" [dict get $counts none]]
close $report
puts "hold_cells: $total hold cells, [dict get $counts sram] at SRAM inputs,\
    [dict get $counts scan] at scan data pins, [dict get $counts other] at other pins,\
    [dict get $counts none] reaching no pin"
