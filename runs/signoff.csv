name,figure,value
hawkmoth,bench_cycles,41512
hawkmoth,bench_pixels_per_kcycle,1000
hawkmoth,bench_strobe_latency_cycles,4
hawkmoth,bench_workload_from_ns,1.88206e+06
hawkmoth,bench_workload_to_ns,2.34948e+06
hawkmoth,cell_area_um2,514093
hawkmoth,core_area_um2,4.22331e+06
hawkmoth,die_area_um2,5.06273e+06
hawkmoth,excepted_endpoints,8949
hawkmoth,exceptions,11
hawkmoth,hold_slack_ns,0.083579
hawkmoth,max_delays_ns,11.26
hawkmoth,period_ns,11.26
hawkmoth,power_mw,75.8418
hawkmoth,setup_slack_ns,0.509262
hawkmoth,synth_cells,32010
hawkmoth,timed_endpoints,49993
hawkmoth,wire_length_um,3.46117e+06
hawkmoth_100,bench_cycles,41512
hawkmoth_100,bench_pixels_per_kcycle,1000
hawkmoth_100,bench_strobe_latency_cycles,4
hawkmoth_100,bench_workload_from_ns,1.76978e+06
hawkmoth_100,bench_workload_to_ns,2.1849e+06
hawkmoth_100,cell_area_um2,519972
hawkmoth_100,core_area_um2,4.22331e+06
hawkmoth_100,die_area_um2,5.06273e+06
hawkmoth_100,excepted_endpoints,8941
hawkmoth_100,exceptions,11
hawkmoth_100,hold_slack_ns,0.088045
hawkmoth_100,max_delays_ns,10
hawkmoth_100,period_ns,10
hawkmoth_100,power_mw,85.7689
hawkmoth_100,setup_slack_ns,0.821167
hawkmoth_100,synth_cells,32010
hawkmoth_100,timed_endpoints,49885
hawkmoth_100,wire_length_um,3.48079e+06
hawkmoth_eco,bench_cycles,41512
hawkmoth_eco,bench_pixels_per_kcycle,1000
hawkmoth_eco,bench_strobe_latency_cycles,4
hawkmoth_eco,bench_workload_from_ns,1.88206e+06
hawkmoth_eco,bench_workload_to_ns,2.34948e+06
hawkmoth_eco,cell_area_um2,516333
hawkmoth_eco,core_area_um2,4.22331e+06
hawkmoth_eco,die_area_um2,5.06273e+06
hawkmoth_eco,eco_cells_added_or_moved,248
hawkmoth_eco,excepted_endpoints,8949
hawkmoth_eco,exceptions,11
hawkmoth_eco,hold_slack_ns,0.083579
hawkmoth_eco,max_delays_ns,11.26
hawkmoth_eco,period_ns,11.26
hawkmoth_eco,power_mw,75.9068
hawkmoth_eco,setup_slack_ns,0.487416
hawkmoth_eco,synth_cells,32175
hawkmoth_eco,timed_endpoints,49993
hawkmoth_eco,wire_length_um,3.50914e+06
hawkmoth_eco_100,bench_cycles,41512
hawkmoth_eco_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_100,bench_strobe_latency_cycles,4
hawkmoth_eco_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_100,cell_area_um2,522462
hawkmoth_eco_100,core_area_um2,4.22331e+06
hawkmoth_eco_100,die_area_um2,5.06273e+06
hawkmoth_eco_100,eco_cells_added_or_moved,251
hawkmoth_eco_100,excepted_endpoints,8941
hawkmoth_eco_100,exceptions,11
hawkmoth_eco_100,hold_slack_ns,0.089325
hawkmoth_eco_100,max_delays_ns,10
hawkmoth_eco_100,period_ns,10
hawkmoth_eco_100,power_mw,85.8566
hawkmoth_eco_100,setup_slack_ns,0.816176
hawkmoth_eco_100,synth_cells,32175
hawkmoth_eco_100,timed_endpoints,49885
hawkmoth_eco_100,wire_length_um,3.53329e+06
