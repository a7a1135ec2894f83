# ==========================================================================
# scan_stitch.tcl
# Eight balanced scan chains, stitched by location
# ==========================================================================

source flow/load.tcl

load_checkpoint $::env(IN)
set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc find_port {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[plain_name $bterm] eq $name} {
            return $bterm
        }
    }
    error "scan_stitch: no port $name"
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan"]
        $iterm connect $net
    }
    return $net
}

# Clock domain of a flop: the net on its clock pin, which before the tree
# is the root clock or the output of one clock gate
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: [plain_name $inst] has no clock"
    }
    plain_name $net
}

# Flops of one half strip, in the given direction of y. The chain takes the
# next flop by height, unless one of the same clock domain lies among the
# next domain_window flops: it then stays in the domain. Domains are small
# and mostly placed together, so the chain keeps its course and only steps
# back by a window's height at most.

proc order_by_domain {entries direction} {
    set rest [lsort -integer -$direction -index 2 $entries]
    set order {}
    set domain ""
    while {[llength $rest]} {
        set pick 0
        set window [lrange $rest 0 [expr {$::scan_domain_window - 1}]]
        set same [lsearch -exact -index 3 $window $domain]
        if {$same >= 0} {
            set pick $same
        }
        set entry [lindex $rest $pick]
        set rest [lreplace $rest $pick $pick]
        lappend order $entry
        set domain [lindex $entry 3]
    }
    return $order
}

# Chain steps from one clock domain into another
proc domain_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set domain [clock_domain $inst]
        if {$previous ne "" && $domain ne $previous} {
            incr changes
        }
        set previous $domain
    }
    return $changes
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
# Flops are cut into vertical strips of equal count. Each chain climbs the
# west half of its strip and comes back down the east half, so it starts
# and ends near the scan pins on the south edge. Within each half the
# flops of one clock domain follow one another: a step from one gate's
# domain into another's is timed between two branches of the tree, whose
# arrivals differ, and costs hold cells; a step within a domain has one
# leaf net's skew.
set flops {}
foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter] [clock_domain $inst]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set spares [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isSequential] ? [$inst getName] : ""}}] "$spare_prefix*"]]
puts "scan_stitch: $total scan flops, $spares spare flops left out of the chains"
if {$total < $scan_chains} {
    error "scan_stitch: $total scan flops for $scan_chains chains"
}

set chains {}
set start 0
set location_changes 0
set domain_changes_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set strip  [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half  [expr {($length + 1) / 2}]
    set west  [order_by_domain [lrange $strip 0 [expr {$half - 1}]] increasing]
    set east  [order_by_domain [lrange $strip $half end] decreasing]
    set order [lmap entry [concat $west $east] {lindex $entry 0}]

    # The same strip by location alone, for the count of domain changes
    set by_location [lmap entry [concat \
        [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]] {lindex $entry 0}]
    incr location_changes [domain_changes $by_location]

    # A synchronizer's first stage never ends a chain
    set last [lindex $order end]
    foreach pattern $scan_chain_no_end {
        if {[string match $pattern [plain_name $last]]} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
            break
        }
    }
    lappend chains $order
    incr domain_changes_total [domain_changes $order]
}
puts "scan_stitch: $domain_changes_total chain steps change clock domain\
    ($location_changes if stitched by location alone)"

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
set chain_file [open $::env(SCAN_CHAINS) w]
set index 0
foreach order $chains {
    set scan_in  [find_port "$scan_in_port\[$index\]"]
    set scan_out [find_port "$scan_out_port\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        set net [output_net $inst]
    }

    # The RTL ties the scan outputs low until now
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
    }
    $scan_out connect $net

    puts $chain_file "chain $index [plain_name $scan_in] [plain_name $scan_out] [llength $order]"
    foreach inst $order {
        puts $chain_file "  [plain_name $inst]"
    }
    puts "scan_stitch: chain $index, [llength $order] flops, ends at [plain_name [lindex $order end]]"
    incr index
}
close $chain_file

# Tie cells and nets that fed only the scan outputs
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getSigType] ne "POWER"} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

save_checkpoint $::env(OUT)
