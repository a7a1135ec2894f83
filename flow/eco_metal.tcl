# ==========================================================================
# eco_metal.tcl
# Metal-only ECO: spares rewired, changed nets routed
# ==========================================================================
# Reads the released final database and an edit list from the cone
# mapping, rewires spare cells and the changed register pins, and routes
# only the nets whose pins changed. No instance is added, removed, moved,
# resized or turned, and the fill stays.

source flow/corners.tcl

load_corners $::env(IN)
read_constraints_on_tree
set_routing_layers -signal $signal_layers
set block   [ord::get_db_block]
set name    $::env(ECO_NAME)
set final   $::env(FINAL)
set reports $::env(REPORTS)
file mkdir $final $reports

source flow/snapshots.tcl

# --------------------------------------------------------------------------
# Lookups
# --------------------------------------------------------------------------
# Registers by their synthesized name without the cell suffix ($_DFF...)
set by_plain [dict create]
set by_key   [dict create]
foreach inst [$block getInsts] {
    set plain_name [plain [$inst getName]]
    dict set by_plain $plain_name $inst
    set key [lindex [split $plain_name \$] 0]
    if {$key ne $plain_name && [[$inst getMaster] isSequential]} {
        dict lappend by_key $key $inst
    }
}

proc instance {plain_name} {
    if {![dict exists $::by_plain $plain_name]} {
        error "eco_metal: no instance $plain_name"
    }
    dict get $::by_plain $plain_name
}

proc register {key} {
    if {[dict exists $::by_plain $key] && [[[dict get $::by_plain $key] getMaster] isSequential]} {
        return [dict get $::by_plain $key]
    }
    if {![dict exists $::by_key $key] || [llength [dict get $::by_key $key]] != 1} {
        error "eco_metal: no single register $key"
    }
    lindex [dict get $::by_key $key] 0
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: [plain [$inst getName]] has no pin $pin"
    }
    return $iterm
}

proc net_of_pin {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_metal: [plain [$inst getName]]/$pin is on no net"
    }
    return $net
}

proc new_net {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_metal: net $net_name was never made"
    }
    return $net
}

# A spare leaves its tie for the new net. Spares, their ties and the tie
# nets are dont_touch, which odb would refuse to rewire.
proc rewire {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::rewired $iterm
}

# --------------------------------------------------------------------------
# Before
# --------------------------------------------------------------------------
set start [clock seconds]
set states_before [cell_states]
set pins_before   [net_pins]
set sums_before   [wire_sums]

dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
set rewired {}
set registers {}
set stream [open $::env(EDITS)]
set count 0
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^# register (\S+) -> (\S+)} $line -> key spare]} {
        lappend registers [list $key $spare]
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign $words - inst pin net
            rewire [pin_of [instance $inst] $pin] [new_net $net]
        }
        connect_q {
            lassign $words - inst pin key
            rewire [pin_of [instance $inst] $pin] [net_of_pin [register $key] Q]
        }
        connect_port {
            lassign $words - inst pin port
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco_metal: no net on port $port"
            }
            rewire [pin_of [instance $inst] $pin] [$bterm getNet]
        }
        connect_macro {
            lassign $words - inst pin macro macro_pin
            rewire [pin_of [instance $inst] $pin] [net_of_pin [instance $macro] $macro_pin]
        }
        reconnect {
            lassign $words - key pin net
            rewire [pin_of [register $key] $pin] [new_net $net]
        }
        gate_enable {
            lassign $words - gate net
            rewire [pin_of [instance $gate] GATE] [new_net $net]
        }
        default {
            error "eco_metal: unknown edit: $line"
        }
    }
    incr count
}
close $stream
if {!$count} {
    error "eco_metal: no edits in $::env(EDITS)"
}

# --------------------------------------------------------------------------
# Cells unchanged
# --------------------------------------------------------------------------
set states_after [cell_states]
if {$states_after ne $states_before} {
    error "eco_metal: the edits changed cells"
}

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------
# Nets whose pins changed lose their wires and are routed again
set pins_after [net_pins]
set touched [dict create]
dict for {net_name pins} $pins_after {
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
        dict set touched $net_name 1
    }
}
foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/eco_metal_drc.rpt \
    -verbose 1

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
if {[cell_states] ne $states_before} {
    error "eco_metal: routing changed cells"
}
detailed_route -check_only -output_drc $reports/eco_metal_drc_check.rpt
set report [open $reports/eco_metal_drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/eco_metal_antenna.txt]

set sums_after [wire_sums]
set disturbed {}
dict for {net_name sum} $sums_before {
    if {[dict exists $touched $net_name]} {
        continue
    }
    if {![dict exists $sums_after $net_name] || [dict get $sums_after $net_name] ne $sum} {
        lappend disturbed $net_name
    }
}

# Routed length of the ECO's own nets
set wire_um 0.0
foreach net [$block getNets] {
    if {[string match "eco_${name}_*" [$net getName]] && [$net getWire] ne "NULL"} {
        set wire_um [expr {$wire_um + [[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    }
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
global_connect
save_checkpoint $final/$top_name.odb
write_def $final/$top_name.def
write_verilog -remove_cells $fill_cells $final/$top_name.v
read_corner_parasitics $final/$top_name

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set summary [open $reports/eco_metal.txt w]
puts $summary "# Metal-only ECO $name on [file tail $::env(IN)]"
puts $summary [format "%-32s %d" "edits" $count]
puts $summary [format "%-32s %d" "pins rewired" [llength $rewired]]
puts $summary [format "%-32s %d" "nets rerouted" [dict size $touched]]
puts $summary [format "%-32s %.1f um" "wire of the ECO's nets" $wire_um]
puts $summary [format "%-32s %d" "other nets with changed wires" [llength $disturbed]]
puts $summary [format "%-32s %d" "route markers" $markers]
puts $summary [format "%-32s %d" "wiring faults" $faults]
puts $summary [format "%-32s %d" "antenna violations" $antennas]
puts $summary ""
puts $summary [format "%-6s %-6s %9s %9s %8s" corner check wns_ns tns_ns failing]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [corner_slack $corner $side] worst total failing
        puts $summary [format "%-6s %-6s %9.3f %9.3f %8d" $corner $check $worst $total $failing]
    }
}
puts $summary "\n# Registers on spare flops"
foreach entry $registers {
    puts $summary [format "%-60s %s" {*}$entry]
}
puts $summary "\n# Nets rerouted"
foreach net_name [lsort [dict keys $touched]] {
    puts $summary [plain $net_name]
}
puts $summary "\n# Other nets with changed wires"
foreach net_name $disturbed {
    puts $summary [plain $net_name]
}
close $summary

foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -through [get_nets eco_${name}_*] -format full_clock \
        -digits 3 > $reports/eco_metal_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -through [get_nets eco_${name}_*] -format full_clock \
        -digits 3 > $reports/eco_metal_hold_$corner.txt
}

puts "eco_metal: $count edits, [llength $rewired] pins rewired, [dict size $touched] nets rerouted,\
    [format %.1f $wire_um] um of new wire, [llength $disturbed] other wires changed"
puts "eco_metal: $markers markers, $faults wiring faults, $antennas antenna violations"
if {$markers || $faults} {
    error "eco_metal: routing left $markers markers and $faults wiring faults"
}
