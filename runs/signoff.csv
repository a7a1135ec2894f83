name,figure,value
facade_fsd,bench_input_msps,7.663
facade_fsd,bench_output_lag_cycles,4
facade_fsd,bench_pass_cycles,23532
facade_fsd,cell_area_um2,823128
facade_fsd,core_area_um2,3.51948e+06
facade_fsd,die_area_um2,3.60374e+06
facade_fsd,die_aspect,1.60026
facade_fsd,excepted_endpoints,7090
facade_fsd,exceptions,7
facade_fsd,hold_slack_ns,0.130939
facade_fsd,max_delays_ns,24.35
facade_fsd,period_ns,8.7
facade_fsd,power_mw,26.9026
facade_fsd,setup_slack_ns,0.976257
facade_fsd,synth_cells,30751
facade_fsd,timed_endpoints,66221
facade_fsd,wire_length_um,2.82991e+06
