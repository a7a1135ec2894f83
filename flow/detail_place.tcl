# ==========================================================================
# detail_place.tcl
# Legal placement, DEF and slow-corner timing reports
# ==========================================================================

source flow/load.tcl

load_checkpoint $::env(IN)
set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# Ideal clocks until the tree is built
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement

report_worst_slack -max                 > $reports/place_wns.txt
report_tns                             >> $reports/place_wns.txt
report_checks -path_delay max -path_group $clock_port -group_path_count 5 -format full \
    -fields {slew capacitance fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 \
    > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/place_electrical.txt
report_design_area                      > $reports/place_area.txt

puts "detail_place: [llength [[ord::get_db_block] getInsts]] instances"

save_checkpoint $::env(OUT)
write_def [file rootname $::env(OUT)].def
