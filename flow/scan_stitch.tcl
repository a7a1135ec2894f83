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

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
# Flops are cut into vertical strips of equal count. Each chain climbs the
# west half of its strip and comes back down the east half, so it starts
# and ends near the scan pins on the south edge.
set flops {}
foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
    error "scan_stitch: $total scan flops for $scan_chains chains"
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set strip  [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half  [expr {($length + 1) / 2}]
    set west  [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $west $east] {lindex $entry 0}]

    # A synchronizer's first stage never ends a chain
    set last [lindex $order end]
    foreach pattern $scan_chain_no_end {
        if {[string match $pattern [plain_name $last]]} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
            break
        }
    }
    lappend chains $order
}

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
