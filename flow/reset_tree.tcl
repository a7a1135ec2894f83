# ==========================================================================
# reset_tree.tcl
# Planned reset buffer tree after global placement
# ==========================================================================

source flow/load.tcl

load_checkpoint $::env(IN)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "reset_tree: [plain_name $inst] has no output"
}

proc pin_capacitance {master pin} {
    get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance
}

# True if the cell is a buffer or inverter whose output reaches scan data
# pins and scan outputs alone, as where timing-driven placement buffers
# the synchronizer's scan path
proc scan_path_only {inst {depth 0}} {
    set master [[$inst getMaster] getName]
    if {$depth > 8 || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
        return 0
    }
    set net [output_net $inst]
    if {[llength [$net getBTerms]]} {
        foreach bterm [$net getBTerms] {
            if {![string match "$::scan_out_port*" [plain_name $bterm]]} {
                return 0
            }
        }
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "SCD"} {
            continue
        }
        if {![scan_path_only [$load getInst] [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# --------------------------------------------------------------------------
# Root
# --------------------------------------------------------------------------
# The bypass mux behind the synchronizer's last stage drives the tree. Its
# select must be test_mode, so that the tester still reaches every register.
# Buffers on the synchronizer's scan path are no root.
set sync_cells {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match "$reset_sync_prefix*" [plain_name $inst]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    lappend sync_cells $inst
    foreach load [[output_net $inst] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ![[$other getMaster] isSequential] && $other ni $roots &&
            ![scan_path_only $other]} {
            lappend roots $other
        }
    }
}
if {[llength $roots] != 1} {
    error "reset_tree: [llength $roots] cells behind the synchronizer, expected the bypass mux"
}
set root [lindex $roots 0]
set root_net [output_net $root]
set root_pin "[plain_name $root]/[[[$root_net getFirstOutput] getMTerm] getName]"
set select_net [[$block findBTerm $reset_test_port] getNet]
set bypass 0
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $select_net} {
        set bypass 1
    }
}
if {!$bypass} {
    error "reset_tree: [plain_name $root] has no input on $reset_test_port"
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------
# Buffers that timing-driven placement put on the net are taken out, and
# their loads go back onto the root net.
set removed 0
set sinks {}
set old_nets {}
set nets [list $root_net]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
            lappend sinks $iterm
            continue
        }
        if {![string match $reset_buffer_pattern [[$inst getMaster] getName]]} {
            error "reset_tree: [plain_name $inst] on the reset net is not a buffer"
        }
        lappend nets [output_net $inst]
    }
    if {$net ne $root_net} {
        lappend old_nets $net
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$driver getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $driver
        incr removed
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "reset_tree: [llength $sinks] sinks, $removed placement buffers removed"

# --------------------------------------------------------------------------
# Free area
# --------------------------------------------------------------------------
# Tree cells go inside the core and outside every macro and its halo. The
# legalizer only shifts them to the nearest free site.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}

proc free_point {x y} {
    lassign $::core_box left bottom right top
    set x [expr {min(max($x, $left + 5.0), $right - 5.0)}]
    set y [expr {min(max($y, $bottom + 5.0), $top - 5.0)}]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list \
                [list [expr {$x - $left}] [expr {$left - 2.0}] $y] \
                [list [expr {$right - $x}] [expr {$right + 2.0}] $y] \
                [list [expr {$y - $bottom}] $x [expr {$bottom - 2.0}]] \
                [list [expr {$top - $y}] $x [expr {$top + 2.0}]]]
            foreach move [lsort -real -index 0 $moves] {
                lassign $move - new_x new_y
                lassign $::core_box core_left core_bottom core_right core_top
                if {$new_x > $core_left && $new_x < $core_right && $new_y > $core_bottom && $new_y < $core_top} {
                    return [list $new_x $new_y]
                }
            }
        }
    }
    list $x $y
}

proc place_at {inst x y} {
    lassign [free_point $x $y] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Load points
# --------------------------------------------------------------------------
# A load is {iterm x y capacitance}, at the pin's cell centre
set loads {}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set capacitance [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    lappend loads [list $iterm $x $y $capacitance]
}

# --------------------------------------------------------------------------
# Clustering
# --------------------------------------------------------------------------
# Recursive bisection across the longer side of the loads' bounding box.
# The count is split in proportion to the groups on each side, so every
# group holds at most size loads and the number of groups is the least.
proc bisect {loads size} {
    set count [llength $loads]
    if {$count <= $size} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads  [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {($count + $size - 1) / $size}]
    set first  [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [bisect [lrange $loads 0 $first-1] $size] [bisect [lrange $loads $first end] $size]
}

# Rectilinear spanning tree length over a driver point and its loads
proc spanning_length {points} {
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set length 0.0
    while {[llength $outside]} {
        set best ""
        set best_index 0
        set index 0
        foreach point $outside {
            lassign $point x y
            foreach other $inside {
                lassign $other other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
            incr index
        }
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
        set length [expr {$length + $best}]
    }
    return $length
}

# Smallest cell whose input drives the load within the stage effort
proc tree_cell {load} {
    foreach master $::reset_tree_cells {
        if {$load <= $::reset_tree_effort * [pin_capacitance $master A]} {
            return $master
        }
    }
    lindex $::reset_tree_cells end
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# Levels are counted from the trunk (0) down to the leaves
set levels 0
for {set count [llength $loads]} {$count > $reset_tree_fanout} {set count [expr {($count + $reset_tree_fanout - 1) / $reset_tree_fanout}]} {
    incr levels
}
set wire_capacitance [expr {[signal_wire_capacitance] * 1e6}]
set tree_cells {}
set tree_nets [list $root_net]
set summary {}

proc add_buffer {level index loads x y} {
    set points [list [list $x $y]]
    set load 0.0
    foreach entry $loads {
        lappend points [lrange $entry 1 2]
        set load [expr {$load + [lindex $entry 3]}]
    }
    set wire [spanning_length $points]
    set load [expr {$load + $wire * $::wire_capacitance}]
    set master [tree_cell $load]

    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "reset_tree_${level}_$index"]
    place_at $inst $x $y
    set net [odb::dbNet_create $::block "reset_net_${level}_$index"]
    [$inst findITerm X] connect $net
    foreach entry $loads {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::tree_cells $inst
    lappend ::tree_nets $net
    dict lappend ::summary $level [list $master [llength $loads] $wire $load]
    set box [$inst getBBox]
    list [$inst findITerm A] [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}] \
        [pin_capacitance $master A]
}

# Each level's buffers stand at the centroid of their group
for {set level $levels} {$level > 0} {incr level -1} {
    set inputs {}
    set index 0
    foreach group [bisect $loads $reset_tree_fanout] {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        lappend inputs [add_buffer $level $index $group \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        incr index
    }
    set loads $inputs
}

# The trunk stands beside the root, which drives it alone
set root_box [$root getBBox]
set trunk [add_buffer 0 0 $loads [expr {[$root_box xMax] / double($dbu) + 2.0}] \
    [expr {[$root_box yCenter] / double($dbu)}]]
[lindex $trunk 0] connect $root_net

# Repairs leave the tree, its nets and the root net as they are
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
puts [format "reset_tree: %-5s %7s %-28s %9s %12s %12s" level buffers cells fanout wire_um load_pf]
foreach level [lsort -integer [dict keys $summary]] {
    set mix [dict create]
    set fanouts {}
    set wires {}
    set load_list {}
    foreach entry [dict get $summary $level] {
        lassign $entry master fanout wire load
        dict incr mix [string map {sg13g2_ ""} $master]
        lappend fanouts $fanout
        lappend wires $wire
        lappend load_list $load
    }
    set names {}
    dict for {master count} $mix {
        lappend names "$master x$count"
    }
    puts [format "reset_tree: %-5d %7d %-28s %4d to %2d %5.0f to %4.0f %5.3f to %5.3f" $level \
        [llength $fanouts] [join $names ", "] \
        [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
        [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires] \
        [tcl::mathfunc::min {*}$load_list] [tcl::mathfunc::max {*}$load_list]]
}

# Cells made through odb get their supply pins only from the rules
global_connect

estimate_parasitics -placement
puts "reset_tree: [llength $tree_cells] buffers, placement estimate"
report_checks -path_delay max -through [get_pins $root_pin] -format end -digits 3 \
    -group_path_count 1 -endpoint_path_count 1
report_checks -path_delay min -through [get_pins $root_pin] -format end -digits 3 \
    -group_path_count 1 -endpoint_path_count 1

save_checkpoint $::env(OUT)
