# ==========================================================================
# spares.tcl
# Spare cell clusters, tied and fixed
# ==========================================================================

source flow/load.tcl

load_checkpoint $::env(IN)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round($site_width * $dbu)}]
set row   [expr {round($row_height * $dbu)}]
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# --------------------------------------------------------------------------
# Standard cell regions
# --------------------------------------------------------------------------
# The centre column between the banks, and the channels between the macro
# pairs of each bank. The gap between a bank's back-to-back pair is too low
# for a cluster and is skipped.
set die_middle [[$block getDieArea] xCenter]
set west_edge  [$core xMin]
set east_edge  [$core xMax]
set banks [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xCenter] < $die_middle} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
        dict lappend banks west [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
        dict lappend banks east [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set regions {}
lappend regions [list centre [expr {$west_edge + $halo}] [$core yMin] [expr {$east_edge - $halo}] [$core yMax] \
    {*}$spare_centre_grid]
dict for {side boxes} $banks {
    set boxes [lsort -integer -index 1 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes [expr {$index - 1}]] left - right lower_top
        lassign [lindex $boxes $index] - upper_bottom
        set bottom [expr {$lower_top + $halo}]
        set top    [expr {$upper_bottom - $halo}]
        if {$top - $bottom < 2 * $spare_rows * $row} {
            continue
        }
        lappend regions [list ${side}_channel_$index $left $bottom $right $top {*}$spare_channel_grid]
    }
}

# --------------------------------------------------------------------------
# Obstacles
# --------------------------------------------------------------------------
# Macros with their halos, blockages and the fixed slice registers
set obstacles {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {$status in {FIRM FIXED LOCKED}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {left bottom right top boxes} {
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
            return 1
        }
    }
    return 0
}

set row_orient [dict create]
foreach db_row [$block getRows] {
    dict set row_orient [lindex [$db_row getOrigin] 1] [$db_row getOrient]
}

# --------------------------------------------------------------------------
# Cluster content
# --------------------------------------------------------------------------
# Cells in mix order; a tie goes in front of each group of up to
# spare_tie_loads input pins, so that its loads sit beside it
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {$name in {CLK RESET_B}} {
            continue
        }
        lappend pins $name
    }
    return $pins
}

set tie_master [$db findMaster $spare_tie_cell]
set content {}
set tie_room 0
set cluster_width 0
foreach {function master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set pins [input_pins $master]
    for {set index 0} {$index < $count} {incr index} {
        if {[llength $pins] > $tie_room} {
            lappend content [list tie $tie_master {}]
            set tie_room $spare_tie_loads
            incr cluster_width [$tie_master getWidth]
        }
        lappend content [list $function $master $pins]
        incr tie_room -[llength $pins]
        incr cluster_width [$master getWidth]
    }
}
set row_width [expr {((($cluster_width + $spare_rows - 1) / $spare_rows + $site - 1) / $site + 8) * $site}]
set cluster_height [expr {$spare_rows * $row}]

# --------------------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------------------
# Each cluster aims at its grid point and takes the nearest free block of
# whole rows and sites, searched outwards in rows and steps of ten sites
set core_x [$core xMin]
set core_y [$core yMin]
set offsets {}
for {set dy -30} {$dy <= 30} {incr dy} {
    for {set dx -40} {$dx <= 40} {incr dx} {
        lappend offsets [list [expr {abs($dy) * $row + abs($dx) * 10 * $site}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

set places {}
foreach region $regions {
    lassign $region name left bottom right top columns rows
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set target_x [expr {$left + ($right - $left) * (2 * $i + 1) / (2 * $columns) - $row_width / 2}]
            set target_y [expr {$bottom + ($top - $bottom) * (2 * $j + 1) / (2 * $rows) - $cluster_height / 2}]
            set target_x [expr {$core_x + round(double($target_x - $core_x) / $site) * $site}]
            set target_y [expr {$core_y + round(double($target_y - $core_y) / $row) * $row}]
            set near {}
            foreach box [concat $obstacles $places] {
                lassign $box box_left box_bottom box_right box_top
                if {$box_right > $target_x - 500 * $dbu && $box_left < $target_x + 500 * $dbu &&
                    $box_top > $target_y - 200 * $dbu && $box_bottom < $target_y + 200 * $dbu} {
                    lappend near $box
                }
            }
            set found 0
            foreach offset $offsets {
                lassign $offset - dx dy
                set x [expr {$target_x + $dx * 10 * $site}]
                set y [expr {$target_y + $dy * $row}]
                set x_end [expr {$x + $row_width}]
                set y_end [expr {$y + $cluster_height}]
                if {$x < $left || $x_end > $right || $y < $bottom || $y_end > $top} {
                    continue
                }
                if {![overlaps $x $y $x_end $y_end $near]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "spares: no free block for a cluster in $name at grid point $i $j"
            }
            lappend places [list $x $y $x_end $y_end $name]
        }
    }
}

# --------------------------------------------------------------------------
# Spares and ties
# --------------------------------------------------------------------------
# Flops clock from the ungated clock net and reset from the bypass mux's
# net, before the clock and reset trees are built, so that they are real
# sinks of both.
set clock_net [[$block findBTerm $clock_port] getNet]
set reset_net NULL
foreach inst [$block getInsts] {
    if {![string match "$reset_sync_prefix*" [plain_name $inst]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach load [[output_net $inst] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ![[$other getMaster] isSequential]} {
            set reset_net [output_net $other]
        }
    }
}
if {$reset_net eq "NULL"} {
    error "spares: no reset net behind the synchronizer"
}

set untouched {}
set list_file [open $::env(SPARES) w]
puts $list_file "# instance master function x_um y_um orientation cluster"
set counts [dict create]
set cluster 0
foreach place $places {
    lassign $place left bottom - - region
    set tag [format "%02d" $cluster]
    set x $left
    set y $bottom
    set x_end [expr {$left + $row_width}]
    set tie_net NULL
    set tie_index 0
    foreach entry $content {
        lassign $entry function master pins
        if {$x + [$master getWidth] > $x_end} {
            set x $left
            incr y $row
        }
        if {$function eq "tie"} {
            set name "${spare_prefix}${tag}_tie_$tie_index"
            set tie_net [odb::dbNet_create $block "${spare_prefix}${tag}_tie_${tie_index}_net"]
            incr tie_index
        } else {
            set index [expr {[dict exists $counts $tag $function] ? [dict get $counts $tag $function] : 0}]
            dict set counts $tag $function [expr {$index + 1}]
            set name "${spare_prefix}${tag}_${function}_$index"
        }
        set inst [odb::dbInst_create $block $master $name]
        set orient [dict get $row_orient $y]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$function eq "tie"} {
            [$inst findITerm L_LO] connect $tie_net
            lappend untouched $inst $tie_net
        } else {
            foreach pin $pins {
                [$inst findITerm $pin] connect $tie_net
            }
            if {$function eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm RESET_B] connect $reset_net
            } else {
                lappend untouched $inst
            }
        }
        puts $list_file [format "%s %s %s %.3f %.3f %s %s" $name [$master getName] $function \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $tag]
        incr x [$master getWidth]
    }
    puts [format "spares: cluster %s in %s at %.2f %.2f um" $tag $region \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
    incr cluster
}
close $list_file

# Repairs leave the gates, ties and tie nets alone. Spare flops stay free,
# since the clock tree builder stops on a dont_touch sink.
foreach object $untouched {
    $object setDoNotTouch 1
}

# Cells made through odb get their supply pins only from the rules
global_connect

set spare_count 0
foreach {function master count} $spare_mix {
    incr spare_count [expr {$count * $cluster}]
}
puts [format "spares: %d clusters of %d spares and %d ties, %.1f x %.1f um each" $cluster \
    [expr {$spare_count / $cluster}] [expr {[llength $content] - $spare_count / $cluster}] \
    [expr {$row_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]
puts "spares: [llength $places] clusters, $spare_count spares, flops on [$clock_net getName] and [$reset_net getName]"
save_checkpoint $::env(OUT)
