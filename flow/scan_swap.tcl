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
if {[llength $others]} {
    puts "scan_swap: sequential cells left without scan: [llength $others]"
    foreach other [lrange $others 0 19] {
        puts "  $other"
    }
}

save_checkpoint $::env(OUT)
