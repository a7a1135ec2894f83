name,figure,value
facade_fsd,bench_input_msps,7.663
facade_fsd,bench_output_lag_cycles,4
facade_fsd,bench_pass_cycles,23532
facade_fsd,cell_area_um2,822279
facade_fsd,core_area_um2,3.51948e+06
facade_fsd,die_area_um2,3.60374e+06
facade_fsd,die_aspect,1.60026
facade_fsd,excepted_endpoints,7096
facade_fsd,exceptions,7
facade_fsd,hold_slack_ns,0.110572
facade_fsd,max_delays_ns,27.92
facade_fsd,period_ns,8.7
facade_fsd,power_mw,26.8349
facade_fsd,setup_slack_ns,0.226939
facade_fsd,synth_cells,31851
facade_fsd,timed_endpoints,85664
facade_fsd,wire_length_um,3.01643e+06
