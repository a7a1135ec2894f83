name,figure,value
facade_fsd,bench_input_msps,7.663
facade_fsd,bench_output_lag_cycles,4
facade_fsd,bench_pass_cycles,23532
facade_fsd,cell_area_um2,835631
facade_fsd,core_area_um2,3.51948e+06
facade_fsd,die_area_um2,3.60374e+06
facade_fsd,die_aspect,1.60026
facade_fsd,excepted_endpoints,7580
facade_fsd,exceptions,7
facade_fsd,hold_slack_ns,0.127538
facade_fsd,max_delays_ns,27.92
facade_fsd,period_ns,8.7
facade_fsd,power_mw,27.1954
facade_fsd,setup_slack_ns,0.392999
facade_fsd,synth_cells,32095
facade_fsd,timed_endpoints,85848
facade_fsd,wire_length_um,2.88242e+06
facade_fsd_compact,bench_input_msps,7.663
facade_fsd_compact,bench_output_lag_cycles,4
facade_fsd_compact,bench_pass_cycles,23532
facade_fsd_compact,cell_area_um2,840907
facade_fsd_compact,core_area_um2,2.7263e+06
facade_fsd_compact,die_area_um2,2.80053e+06
facade_fsd_compact,die_aspect,1.6
facade_fsd_compact,excepted_endpoints,7580
facade_fsd_compact,exceptions,7
facade_fsd_compact,hold_slack_ns,0.116548
facade_fsd_compact,max_delays_ns,27.92
facade_fsd_compact,period_ns,8.7
facade_fsd_compact,power_mw,28.3486
facade_fsd_compact,setup_slack_ns,0.040285
facade_fsd_compact,synth_cells,32095
facade_fsd_compact,timed_endpoints,85848
facade_fsd_compact,wire_length_um,3.30937e+06
