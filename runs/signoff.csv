name,figure,value
facade_fsd,bench_input_msps,7.663
facade_fsd,bench_output_lag_cycles,4
facade_fsd,bench_pass_cycles,23532
facade_fsd,cell_area_um2,833425
facade_fsd,core_area_um2,3.51948e+06
facade_fsd,die_area_um2,3.60374e+06
facade_fsd,excepted_endpoints,6966
facade_fsd,exceptions,7
facade_fsd,hold_slack_ns,0.129005
facade_fsd,max_delays_ns,24.35
facade_fsd,period_ns,8.7
facade_fsd,power_mw,39.6716
facade_fsd,setup_slack_ns,0.95147
facade_fsd,synth_cells,39079
facade_fsd,timed_endpoints,59766
facade_fsd,wire_length_um,3.0431e+06
