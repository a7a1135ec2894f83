# ==========================================================================
# final.tcl
# Fill, final views and extracted timing at both corners
# ==========================================================================

source flow/corners.tcl

load_corners $::env(IN)
read_constraints_on_tree
set_routing_layers -signal $signal_layers
set final   $::env(FINAL)
set reports $::env(REPORTS)
file mkdir $final $reports

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------
# Plain fill only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Layout views
# --------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
save_checkpoint $final/$top_name.odb
write_def $final/$top_name.def
write_verilog -remove_cells $fill_cells $final/$top_name.v

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The kit's rules are nominal. Each corner scales their capacitance by its
# own factor, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $final/$top_name.nominal.spef

set nominal [open $final/$top_name.nominal.spef]
set text [read $nominal]
close $nominal
foreach corner {slow fast} {
    set scale [dict get $rc_scale $corner]
    set spef [open $final/$top_name.$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $final/$top_name.$corner.spef
}
file delete $final/$top_name.nominal.spef

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
# Worst slack, total negative slack and failing ends of one corner
proc corner_slack {corner side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -format end -digits 4 \
            -group_path_count 100000 -endpoint_path_count 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    list $worst $total $failing
}

set summary [open $reports/final_timing.txt w]
puts $summary [format "%-6s %-6s %9s %9s %8s" corner check wns_ns tns_ns failing]
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        lassign [corner_slack $corner $side] worst total failing
        puts $summary [format "%-6s %-6s %9.3f %9.3f %8d" $corner $check $worst $total $failing]
    }
}
close $summary

foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock \
        -fields {slew capacitance fanout} -digits 3 > $reports/final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock \
        -digits 3 > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/final_electrical.txt
report_clock_latency -digits 3 > $reports/final_clock.txt
report_clock_skew -digits 3   >> $reports/final_clock.txt
report_design_area             > $reports/final_area.txt
