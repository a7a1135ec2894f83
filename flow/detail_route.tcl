# ==========================================================================
# detail_route.tcl
# Detailed route and its checks
# ==========================================================================

source flow/corners.tcl

load_corners $::env(IN)
read_constraints_on_tree
set_routing_layers -signal $signal_layers
set reports $::env(REPORTS)
file mkdir $reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/route_drc.rpt \
    -verbose 1

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set report [open $reports/route_drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports/antenna_route.txt]
puts "detail_route: $markers markers, $faults wiring faults, $antennas antenna violations"

save_checkpoint $::env(OUT)
