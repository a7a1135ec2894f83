# ==========================================================================
# global_route.tcl
# Global route, antenna repair and timing on routes
# ==========================================================================

source flow/corners.tcl

load_corners $::env(IN)
read_constraints_on_tree
set_routing_layers -signal $signal_layers
set reports $::env(REPORTS)
file mkdir $reports

# --------------------------------------------------------------------------
# Capacity
# --------------------------------------------------------------------------
dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The router keeps a route that is over the adjusted capacity where real
# tracks are free, so its congestion report is read after every update and
# more gcell edges in it than route_overflow_limit stop the stage.
set congestion $reports/congestion.rpt
proc route_and_check {args} {
    file delete $::congestion
    # Markers of an earlier route would be written again into the report
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route {*}$args
    set edges 0
    if {[file exists $::congestion]} {
        set report [open $::congestion]
        set edges [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    puts "global_route: $edges gcell edges over capacity"
    if {$edges > $::route_overflow_limit} {
        error "global_route: overflow left, see $::congestion"
    }
}

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------
route_and_check -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
global_route -start_incremental
repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
route_and_check -end_incremental
check_antennas -report_file $reports/antenna_global.txt

# --------------------------------------------------------------------------
# Timing on routes
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The incremental route keeps the routes of unchanged nets. Where it leaves
# an edge over the adjusted capacity around the new cells (one edge by one
# track at the west bank's inner corner, in the first layout with scan
# chains kept within clock domains), every net is routed again.
if {[catch {route_and_check -end_incremental} message]} {
    puts "global_route: $message; routing every net again"
    route_and_check -congestion_report_file $congestion
}

estimate_parasitics -global_routing
puts "global_route: after repair"
report_worst_slack -max -digits 3 > $reports/global_route_wns.txt
report_tns -max -digits 3        >> $reports/global_route_wns.txt
report_worst_slack -min -digits 3 >> $reports/global_route_wns.txt
report_tns -min -digits 3        >> $reports/global_route_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 \
    > $reports/global_route_paths.txt

save_checkpoint $::env(OUT)
