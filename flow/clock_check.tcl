# ==========================================================================
# clock_check.tcl
# Routed clock tree measured at both corners
# ==========================================================================

source flow/settings.tcl

set final $::env(FINAL)
define_corners slow fast
foreach library $slow_libs {
    read_liberty -corner slow $library
}
foreach library $fast_libs {
    read_liberty -corner fast $library
}
read_db $final/$top_name.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $final/$top_name.$corner.spef
}

proc plain {name} {
    string map {\\ ""} $name
}

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    set head "($::clock_port ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------
# Registers only. Macros and clock gates are no sinks of the tree.
set registers {}
set macro_pins {}
foreach pin [all_registers -rise_clock [get_clocks $clock_port] -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell eq $sram_master} {
        lappend macro_pins $pin
    } elseif {![string match *gcp* $cell]} {
        lappend registers $pin
    }
}

# Registers on port paths, func mode
set port_registers [dict create]
foreach port [get_ports -quiet {fe_* scan_in*}] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }
}
foreach port [get_ports -quiet {eq_* scan_out*}] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }
}

# --------------------------------------------------------------------------
# Measure
# --------------------------------------------------------------------------
set report [open $::env(REPORT) w]
set failures 0
proc result {ok text} {
    global report failures
    set line "[expr {$ok ? "pass" : "FAIL"}]  $text"
    puts $report $line
    puts "clock_check: $line"
    if {!$ok} {
        incr failures
    }
}

puts $report [format "%-6s %9s %9s %9s %9s %6s" corner mean_ns min_ns max_ns skew_ns pins]
set period [get_property [get_clocks $clock_port] period]
set port_bound [expr {max($port_skew_share * $period, $port_skew_least)}]
foreach corner {slow fast} {
    set times [dict create]
    foreach pin $registers {
        set time [arrival $pin $corner]
        if {$time ne ""} {
            dict set times [get_full_name $pin] $time
        }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set means $corner $mean
    dict set skews $corner [expr {$high - $low}]
    puts $report [format "%-6s %9.3f %9.3f %9.3f %9.3f %6d" $corner $mean $low $high \
        [expr {$high - $low}] [llength $values]]

    set worst 0.0
    set worst_pin ""
    dict for {pin time} $times {
        if {[dict exists $port_registers [string range $pin 0 [string last / $pin]-1]]} {
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin $pin
            }
        }
    }
    dict set port_offsets $corner [list $worst $worst_pin]
}
puts $report ""

puts $report [format "%-24s %9s %9s %9s" macro slow_ns fast_ns lead_slow_ns]
set leads {}
foreach pin $macro_pins {
    set slow [arrival $pin slow]
    set fast [arrival $pin fast]
    set lead [expr {[dict get $means slow] - $slow}]
    lappend leads $lead
    puts $report [format "%-24s %9.3f %9.3f %9.3f" [plain [get_full_name [get_property $pin instance]]] \
        $slow $fast $lead]
}

set macros 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        incr macros
    } elseif {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts $report "\nhold buffers $hold_buffers\n"

# --------------------------------------------------------------------------
# Bounds
# --------------------------------------------------------------------------
result [expr {[dict size $port_registers] > 0}] "[dict size $port_registers] registers on port paths found"
foreach corner {slow fast} {
    lassign [dict get $port_offsets $corner] worst pin
    result [expr {$worst <= $port_bound}] [format "%s port registers within %.3f ns of the mean, worst %.3f ns at %s" \
        $corner $port_bound $worst [plain $pin]]
    result [expr {[dict get $skews $corner] <= $register_skew_bound}] [format "%s register skew %.3f ns (at most %.3f)" \
        $corner [dict get $skews $corner] $register_skew_bound]
}
lassign $sram_lead_range lead_low lead_high
set least [tcl::mathfunc::min {*}$leads]
set most  [tcl::mathfunc::max {*}$leads]
result [expr {[llength $leads] == $macros && $least >= $lead_low && $most <= $lead_high}] \
    [format "%d SRAM clock pins lead the mean by %.3f to %.3f ns at the slow corner (%.2f to %.2f)" \
        [llength $leads] $least $most $lead_low $lead_high]
close $report

if {$failures} {
    error "clock_check: $failures failed"
}
