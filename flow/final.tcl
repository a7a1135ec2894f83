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
read_corner_parasitics $final/$top_name

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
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
