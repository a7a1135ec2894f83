# ==========================================================================
# cts.tcl
# Clock tree, early SRAM clocks, repair at both corners
# ==========================================================================

source flow/corners.tcl

load_corners $::env(IN)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm $clock_port] getNet]
set reports $::env(REPORTS)
file mkdir $reports

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 [get_pins $pin]
    }
    set head "($::clock_port ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "cts: no clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc update_estimates {} {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------
# The SRAM clock pins come off the net before the tree is built, so that
# the builder balances registers alone. They get a branch of their own.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        [$inst findITerm $sram_clock_pin] disconnect
        lappend srams $inst
    }
}

update_estimates
# A derivative may bound the span of a sink cluster (clock_cluster_diameter
# in its settings), so that no leaf serves sinks on both sides of a bank
set cluster_span {}
if {[info exists clock_cluster_diameter] && $clock_cluster_diameter ne ""} {
    set cluster_span [list -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis \
    -root_buf             $clock_root_cell \
    -buf_list             $clock_tree_cells \
    -sink_clustering_size $clock_cluster_size \
    -max_skew             $clock_max_skew \
    {*}$cluster_span
report_cts -out_file $reports/cts_tree.txt

read_constraints_on_tree
update_estimates

# --------------------------------------------------------------------------
# SRAM clock branch
# --------------------------------------------------------------------------
# One chain of buffers per channel runs from the clock pin up the centre
# column and along the channel. Its last buffer drives the clock pins of
# the two macros that face the channel.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {[$port_box xCenter] / double($dbu)}]
set root_y [expr {[$port_box yCenter] / double($dbu)}]

proc pin_point {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Channels by the clock pins that face them
set channels [dict create]
foreach inst $srams {
    lassign [pin_point $inst $sram_clock_pin] x y
    set side [expr {$x < $root_x ? "west" : "east"}]
    dict lappend channels $side [list $inst $x $y]
}
set channel_pins [dict create]
dict for {side pins} $channels {
    set pins [lsort -real -index 2 $pins]
    dict set channel_pins ${side}_south [lrange $pins 0 1]
    dict set channel_pins ${side}_north [lrange $pins 2 3]
}

set chain_heads [dict create]
set chain_cells {}
dict for {channel pins} $channel_pins {
    lassign [lindex $pins 0] first_inst first_x first_y
    lassign [lindex $pins 1] second_inst - second_y
    set fork_x $first_x
    set fork_y [expr {($first_y + $second_y) / 2.0}]

    # Points along the path, up from the clock pin and then along the channel
    set rise   [expr {abs($fork_y - $root_y)}]
    set length [expr {$rise + abs($fork_x - $root_x)}]
    set steps  [expr {max(1, int(ceil($length / $sram_clock_step)))}]
    set points {}
    for {set step 1} {$step <= $steps} {incr step} {
        set way [expr {$length * $step / double($steps)}]
        if {$way <= $rise} {
            lappend points [list $root_x [expr {$root_y + $way}]]
        } else {
            set run [expr {$way - $rise}]
            lappend points [list [expr {$root_x + ($fork_x > $root_x ? $run : -$run)}] $fork_y]
        }
    }

    set driver_net $port_net
    set index 0
    foreach point $points {
        lassign $point x y
        set inst [new_buffer "sram_clock_buffer_${channel}_$index" $sram_clock_cell $x $y]
        [$inst findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block "sram_clock_${channel}_$index"]
        [$inst findITerm X] connect $driver_net
        lappend chain_cells $inst
        if {$index == 0} {
            dict set chain_heads $channel $inst
        }
        incr index
    }
    foreach inst [list $first_inst $second_inst] {
        [$inst findITerm $sram_clock_pin] connect $driver_net
    }
}

# Upper layers keep the long chains fast and their estimate near the
# routed delay. Nets of buffers added later take the layers over.
set chain_nets {}
foreach inst $chain_cells {
    lappend chain_nets [plain_name [[$inst findITerm X] getNet]]
}
keep_net_layers $sram_clock_layers [get_nets $chain_nets]
update_estimates

# --------------------------------------------------------------------------
# SRAM clock lead
# --------------------------------------------------------------------------
# Measured at the slow corner. Buffers ahead of the tree root delay every
# register when a channel's chain cannot arrive early enough, and buffers
# ahead of a chain hold back a channel that arrives too early.
proc sram_arrivals {} {
    set arrivals [dict create]
    dict for {channel pins} $::channel_pins {
        foreach entry $pins {
            set inst [lindex $entry 0]
            dict set arrivals [plain_name $inst] [clock_arrival "[plain_name $inst]/$::sram_clock_pin" slow]
        }
    }
    return $arrivals
}

proc channel_arrival {channel} {
    set inst [lindex [dict get $::channel_pins $channel] 0 0]
    clock_arrival "[plain_name $inst]/$::sram_clock_pin" slow
}

proc delay_ahead_of {pins name net_name} {
    set location [list $::root_x [expr {$::root_y + 20.0}]]
    set inst [insert_buffer -buffer_cell $::sram_clock_pad_cell -load_pins $pins \
        -buffer_name $name -net_name $net_name -location $location]
    lappend ::chain_cells $inst
    update_estimates
}

# The first buffer ahead of the tree always goes in. It keeps the root wire
# off the clock port, whose load the chip drives and the timing views model
# as a lumped pin capacitance.
set root_pads 0
for {set round 0} {$round < 40} {incr round} {
    set mean [mean_clock_arrival $clock_port slow]
    set latest [tcl::mathfunc::max {*}[dict values [sram_arrivals]]]
    if {$round > 0 && $mean - $latest >= $sram_clock_lead - $sram_clock_tolerance} {
        break
    }
    set pins {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sram_clock_* [$inst getName]]} {
            lappend pins [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
        }
    }
    delay_ahead_of $pins clock_root_delay clock_root
    incr root_pads
}

set chain_pads 0
dict for {channel head} $chain_heads {
    for {set round 0} {$round < 20} {incr round} {
        set mean [mean_clock_arrival $clock_port slow]
        if {$mean - [channel_arrival $channel] <= $sram_clock_lead + $sram_clock_tolerance} {
            break
        }
        set inst [dict get $chain_heads $channel]
        set pin [get_pins "[plain_name $inst]/A"]
        delay_ahead_of $pin "sram_clock_pad_$channel" "sram_clock_${channel}_pad"
        dict set chain_heads $channel [lindex $::chain_cells end]
        incr chain_pads
    }
}
puts "cts: $root_pads buffers ahead of the tree, $chain_pads ahead of SRAM chains"

foreach inst $chain_cells {
    $inst setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Repair at both corners
# --------------------------------------------------------------------------
detailed_placement
update_estimates

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_setup}]

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
update_estimates

puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set report [open $reports/cts.txt w]
puts $report "# Clock tree of $clock_port, placement estimates"
foreach corner {slow fast} {
    puts $report [format "mean register arrival %-4s %.3f ns" $corner [mean_clock_arrival $clock_port $corner]]
}
set mean [mean_clock_arrival $clock_port slow]
dict for {name arrival} [sram_arrivals] {
    puts $report [format "sram %-24s arrival slow %.3f ns, lead %.3f ns" $name $arrival [expr {$mean - $arrival}]]
}
puts $report "buffers ahead of the tree $root_pads, ahead of SRAM chains $chain_pads"
puts $report "cell count change in setup repair [expr {$cells_setup - $cells_before}]"
puts $report "hold buffers $hold_cells"
close $report

report_clock_latency -digits 3  > $reports/cts_latency.txt
report_clock_skew -digits 3    >> $reports/cts_latency.txt
report_worst_slack -max -digits 3 > $reports/cts_wns.txt
report_tns -max -digits 3        >> $reports/cts_wns.txt
report_worst_slack -min -digits 3 >> $reports/cts_wns.txt
report_tns -min -digits 3        >> $reports/cts_wns.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/cts_setup.txt

save_checkpoint $::env(OUT)
