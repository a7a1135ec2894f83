name,figure,value
facade_fsd,bench_input_msps,7.663
facade_fsd,bench_output_lag_cycles,4
facade_fsd,bench_pass_cycles,23532
facade_fsd,cell_area_um2,834914
facade_fsd,core_area_um2,3.51948e+06
facade_fsd,die_area_um2,3.60374e+06
facade_fsd,die_aspect,1.60026
facade_fsd,excepted_endpoints,7580
facade_fsd,exceptions,7
facade_fsd,hold_slack_ns,0.121221
facade_fsd,max_delays_ns,27.92
facade_fsd,period_ns,8.7
facade_fsd,power_mw,27.2705
facade_fsd,setup_slack_ns,0.381983
facade_fsd,synth_cells,31881
facade_fsd,timed_endpoints,85825
facade_fsd,wire_length_um,2.86629e+06
facade_fsd_compact,bench_input_msps,7.663
facade_fsd_compact,bench_output_lag_cycles,4
facade_fsd_compact,bench_pass_cycles,23532
facade_fsd_compact,cell_area_um2,845737
facade_fsd_compact,core_area_um2,2.7263e+06
facade_fsd_compact,die_area_um2,2.80053e+06
facade_fsd_compact,die_aspect,1.6
facade_fsd_compact,excepted_endpoints,7416
facade_fsd_compact,exceptions,7
facade_fsd_compact,hold_slack_ns,0.132603
facade_fsd_compact,max_delays_ns,27.92
facade_fsd_compact,period_ns,8.7
facade_fsd_compact,power_mw,28.5342
facade_fsd_compact,setup_slack_ns,0.128886
facade_fsd_compact,synth_cells,31851
facade_fsd_compact,timed_endpoints,85984
facade_fsd_compact,wire_length_um,3.17733e+06
