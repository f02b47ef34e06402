name,figure,value
hawkmoth,bench_cycles,41512
hawkmoth,bench_pixels_per_kcycle,1000
hawkmoth,bench_strobe_latency_cycles,4
hawkmoth,bench_workload_from_ns,1.88206e+06
hawkmoth,bench_workload_to_ns,2.34948e+06
hawkmoth,cell_area_um2,537148
hawkmoth,core_area_um2,4.22331e+06
hawkmoth,die_area_um2,5.06273e+06
hawkmoth,excepted_endpoints,9273
hawkmoth,exceptions,11
hawkmoth,hold_slack_ns,0.085313
hawkmoth,max_delays_ns,11.26
hawkmoth,period_ns,11.26
hawkmoth,power_mw,77.4066
hawkmoth,setup_slack_ns,0.769812
hawkmoth,synth_cells,32915
hawkmoth,timed_endpoints,50981
hawkmoth,wire_length_um,3.544e+06
hawkmoth_100,bench_cycles,41512
hawkmoth_100,bench_pixels_per_kcycle,1000
hawkmoth_100,bench_strobe_latency_cycles,4
hawkmoth_100,bench_workload_from_ns,1.76978e+06
hawkmoth_100,bench_workload_to_ns,2.1849e+06
hawkmoth_100,cell_area_um2,548151
hawkmoth_100,core_area_um2,4.22331e+06
hawkmoth_100,die_area_um2,5.06273e+06
hawkmoth_100,excepted_endpoints,9277
hawkmoth_100,exceptions,11
hawkmoth_100,hold_slack_ns,0.062686
hawkmoth_100,max_delays_ns,10
hawkmoth_100,period_ns,10
hawkmoth_100,power_mw,88.2958
hawkmoth_100,setup_slack_ns,0.669426
hawkmoth_100,synth_cells,32915
hawkmoth_100,timed_endpoints,50981
hawkmoth_100,wire_length_um,3.56294e+06
hawkmoth_eco,bench_cycles,41512
hawkmoth_eco,bench_pixels_per_kcycle,1000
hawkmoth_eco,bench_strobe_latency_cycles,4
hawkmoth_eco,bench_workload_from_ns,1.88206e+06
hawkmoth_eco,bench_workload_to_ns,2.34948e+06
hawkmoth_eco,cell_area_um2,537148
hawkmoth_eco,core_area_um2,4.22331e+06
hawkmoth_eco,die_area_um2,5.06273e+06
hawkmoth_eco,eco_cells_added_or_moved,0
hawkmoth_eco,excepted_endpoints,9273
hawkmoth_eco,exceptions,11
hawkmoth_eco,hold_slack_ns,0.083261
hawkmoth_eco,max_delays_ns,11.26
hawkmoth_eco,period_ns,11.26
hawkmoth_eco,power_mw,77.4822
hawkmoth_eco,setup_slack_ns,0.762422
hawkmoth_eco,synth_cells,33370
hawkmoth_eco,timed_endpoints,50981
hawkmoth_eco,wire_length_um,3.58848e+06
hawkmoth_eco_100,bench_cycles,41512
hawkmoth_eco_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_100,bench_strobe_latency_cycles,4
hawkmoth_eco_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_100,cell_area_um2,548151
hawkmoth_eco_100,core_area_um2,4.22331e+06
hawkmoth_eco_100,die_area_um2,5.06273e+06
hawkmoth_eco_100,eco_cells_added_or_moved,0
hawkmoth_eco_100,excepted_endpoints,9277
hawkmoth_eco_100,exceptions,11
hawkmoth_eco_100,hold_slack_ns,0.062109
hawkmoth_eco_100,max_delays_ns,10
hawkmoth_eco_100,period_ns,10
hawkmoth_eco_100,power_mw,88.3801
hawkmoth_eco_100,setup_slack_ns,0.527051
hawkmoth_eco_100,synth_cells,33370
hawkmoth_eco_100,timed_endpoints,50981
hawkmoth_eco_100,wire_length_um,3.60897e+06
hawkmoth_eco_fix,bench_cycles,41512
hawkmoth_eco_fix,bench_pixels_per_kcycle,1000
hawkmoth_eco_fix,bench_strobe_latency_cycles,4
hawkmoth_eco_fix,bench_workload_from_ns,1.88206e+06
hawkmoth_eco_fix,bench_workload_to_ns,2.34948e+06
hawkmoth_eco_fix,cell_area_um2,537372
hawkmoth_eco_fix,core_area_um2,4.22331e+06
hawkmoth_eco_fix,die_area_um2,5.06273e+06
hawkmoth_eco_fix,eco_cells_added_or_moved,0
hawkmoth_eco_fix,excepted_endpoints,9273
hawkmoth_eco_fix,exceptions,11
hawkmoth_eco_fix,hold_slack_ns,0.083686
hawkmoth_eco_fix,max_delays_ns,11.26
hawkmoth_eco_fix,period_ns,11.26
hawkmoth_eco_fix,power_mw,77.4829
hawkmoth_eco_fix,setup_slack_ns,0.756464
hawkmoth_eco_fix,synth_cells,33380
hawkmoth_eco_fix,timed_endpoints,50981
hawkmoth_eco_fix,wire_length_um,3.59669e+06
hawkmoth_eco_fix_100,bench_cycles,41512
hawkmoth_eco_fix_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_fix_100,bench_strobe_latency_cycles,4
hawkmoth_eco_fix_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_fix_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_fix_100,cell_area_um2,548545
hawkmoth_eco_fix_100,core_area_um2,4.22331e+06
hawkmoth_eco_fix_100,die_area_um2,5.06273e+06
hawkmoth_eco_fix_100,eco_cells_added_or_moved,0
hawkmoth_eco_fix_100,excepted_endpoints,9277
hawkmoth_eco_fix_100,exceptions,11
hawkmoth_eco_fix_100,hold_slack_ns,0.060783
hawkmoth_eco_fix_100,max_delays_ns,10
hawkmoth_eco_fix_100,period_ns,10
hawkmoth_eco_fix_100,power_mw,88.3938
hawkmoth_eco_fix_100,setup_slack_ns,0.533187
hawkmoth_eco_fix_100,synth_cells,33380
hawkmoth_eco_fix_100,timed_endpoints,50981
hawkmoth_eco_fix_100,wire_length_um,3.62411e+06
hawkmoth_fix,bench_cycles,41512
hawkmoth_fix,bench_pixels_per_kcycle,1000
hawkmoth_fix,bench_strobe_latency_cycles,4
hawkmoth_fix,bench_workload_from_ns,1.88206e+06
hawkmoth_fix,bench_workload_to_ns,2.34948e+06
hawkmoth_fix,cell_area_um2,537372
hawkmoth_fix,core_area_um2,4.22331e+06
hawkmoth_fix,die_area_um2,5.06273e+06
hawkmoth_fix,eco_cells_added_or_moved,33
hawkmoth_fix,excepted_endpoints,9273
hawkmoth_fix,exceptions,11
hawkmoth_fix,hold_slack_ns,0.085326
hawkmoth_fix,max_delays_ns,11.26
hawkmoth_fix,period_ns,11.26
hawkmoth_fix,power_mw,77.411
hawkmoth_fix,setup_slack_ns,0.765398
hawkmoth_fix,synth_cells,33001
hawkmoth_fix,timed_endpoints,50981
hawkmoth_fix,wire_length_um,3.55223e+06
hawkmoth_fix_100,bench_cycles,41512
hawkmoth_fix_100,bench_pixels_per_kcycle,1000
hawkmoth_fix_100,bench_strobe_latency_cycles,4
hawkmoth_fix_100,bench_workload_from_ns,1.76978e+06
hawkmoth_fix_100,bench_workload_to_ns,2.1849e+06
hawkmoth_fix_100,cell_area_um2,548545
hawkmoth_fix_100,core_area_um2,4.22331e+06
hawkmoth_fix_100,die_area_um2,5.06273e+06
hawkmoth_fix_100,eco_cells_added_or_moved,40
hawkmoth_fix_100,excepted_endpoints,9277
hawkmoth_fix_100,exceptions,11
hawkmoth_fix_100,hold_slack_ns,0.063189
hawkmoth_fix_100,max_delays_ns,10
hawkmoth_fix_100,period_ns,10
hawkmoth_fix_100,power_mw,88.3061
hawkmoth_fix_100,setup_slack_ns,0.680262
hawkmoth_fix_100,synth_cells,33001
hawkmoth_fix_100,timed_endpoints,50981
hawkmoth_fix_100,wire_length_um,3.57811e+06
