# ==========================================================================
# trial_report.tcl
# Global route of a placed trial outline, without repair
# ==========================================================================
# Reads the database after the clock tree (IN), routes every net globally
# with the layout settings' layer adjustments and accepts overflow, then
# reports the gcell edges over capacity, the worst setup slack at the slow
# corner and hold slack at the fast corner on global-route parasitics in
# the mode of SIGNOFF_MODE, and writes the routing guides (GUIDES) and the
# placed DEF (DEF) for the congestion map. REPORT gets the figures.

source flow/corners.tcl

load_corners $::env(IN)
read_constraints_on_tree
set_routing_layers -signal $signal_layers
dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set reports [file dirname $::env(REPORT)]
file mkdir $reports
set congestion $reports/trial_congestion_$::env(SIGNOFF_MODE).rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set edges 0
if {[file exists $congestion]} {
    set stream [open $congestion]
    set edges [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
estimate_parasitics -global_routing

set report [open $::env(REPORT) w]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "overflow_edges $edges"
foreach {corner side} {slow max fast min} {
    lassign [corner_slack $corner $side] worst total under
    puts $report "worst_${side}_$corner $worst"
    puts $report "total_${side}_$corner $total"
    puts $report "ends_below_zero_${side}_$corner $under"
}
close $report
if {[info exists ::env(GUIDES)] && $::env(GUIDES) ne ""} {
    write_guides $::env(GUIDES)
    write_def $::env(DEF)
}
puts "trial_report: $::env(SIGNOFF_MODE), $edges gcell edges over capacity"
