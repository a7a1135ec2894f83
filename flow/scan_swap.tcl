# ==========================================================================
# scan_swap.tcl
# Plain flops become scan flops, names kept
# ==========================================================================
# Runs before the power grid because the kit's scan flops cannot be swapped
# in by the stock command once the grid exists.

source flow/load.tcl

load_checkpoint $::env(IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# The scan flop has two pins more, which the database's own swap refuses,
# so each flop is built again under its name with the same connections.
set plain  {}
set others {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_swap $name]} {
        lappend plain $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *slgcp* $name]} {
        lappend others "[$inst getName] ($name)"
    }
}

set swapped 0
foreach inst $plain {
    set name        [$inst getName]
    set scan_master [$db findMaster [dict get $scan_swap [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops"

# --------------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------------
# Synthesis ties the SCE pin of the gates that it infers low. Each is moved
# to scan_en, so that shift clocks every chain as the RTL's own gates do.
# The RTL's gates already reach scan_en, some through buffers. Any other
# driver of an SCE pin, and a count of joined gates other than the one
# that synthesis reports (CLOCK_GATES), stop the stage.
proc count_from {file key} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$key (\\d+)\$" $text -> value]} {
        error "scan_swap: no $key in $file"
    }
    return $value
}
set inferred [count_from $::env(CLOCK_GATES) inferred_clock_gates]

# True if the net is scan_en, or is reached from it through buffers and an
# even number of inverters alone
proc from_scan_enable {net enable_net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $enable_net} {
            return [expr {!$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set joined 0
set from_rtl 0
set strange {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net eq "NULL"} {
        lappend strange "[$inst getName] (no net)"
        continue
    }
    if {[from_scan_enable $net $enable_net]} {
        incr from_rtl
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [[[$iterm getInst] getMaster] getName] }
    }
    if {$drivers ne "sg13g2_tielo"} {
        lappend strange "[$inst getName] ([expr {[llength $drivers] ? [join $drivers ,] : "no driver"}])"
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr joined
}
if {[llength $strange]} {
    puts "scan_swap: FAIL [llength $strange] clock gates with an SCE driver that is neither a tie-low cell nor $scan_enable_port:"
    foreach entry [lrange $strange 0 19] {
        puts "  $entry"
    }
    error "scan_swap: clock gate test enables of another kind"
}
if {$joined != $inferred} {
    puts "scan_swap: FAIL $joined inferred clock gates joined to $scan_enable_port, synthesis reports $inferred"
    error "scan_swap: clock gate count differs"
}
puts "scan_swap: $from_rtl clock gates already on $scan_enable_port, $joined of $inferred inferred ones joined"

# Tie cells left without a load
set unloaded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr unloaded
    }
}
puts "scan_swap: $unloaded unloaded tie cells removed"
if {[llength $others]} {
    puts "scan_swap: sequential cells left without scan: [llength $others]"
    foreach other [lrange $others 0 19] {
        puts "  $other"
    }
}

save_checkpoint $::env(OUT)
