name,figure,value
hawkmoth,bench_cycles,41512
hawkmoth,bench_pixels_per_kcycle,1000
hawkmoth,bench_strobe_latency_cycles,4
hawkmoth,bench_workload_from_ns,1.88206e+06
hawkmoth,bench_workload_to_ns,2.34948e+06
hawkmoth,cell_area_um2,535019
hawkmoth,core_area_um2,4.22331e+06
hawkmoth,die_area_um2,5.06273e+06
hawkmoth,excepted_endpoints,9307
hawkmoth,exceptions,11
hawkmoth,hold_slack_ns,0.085135
hawkmoth,max_delays_ns,11.26
hawkmoth,period_ns,11.26
hawkmoth,power_mw,79.3068
hawkmoth,setup_slack_ns,0.814738
hawkmoth,synth_cells,33258
hawkmoth,timed_endpoints,51107
hawkmoth,wire_length_um,3.62286e+06
hawkmoth_100,bench_cycles,41512
hawkmoth_100,bench_pixels_per_kcycle,1000
hawkmoth_100,bench_strobe_latency_cycles,4
hawkmoth_100,bench_workload_from_ns,1.76978e+06
hawkmoth_100,bench_workload_to_ns,2.1849e+06
hawkmoth_100,cell_area_um2,553279
hawkmoth_100,core_area_um2,4.22331e+06
hawkmoth_100,die_area_um2,5.06273e+06
hawkmoth_100,excepted_endpoints,9323
hawkmoth_100,exceptions,11
hawkmoth_100,hold_slack_ns,0.080632
hawkmoth_100,max_delays_ns,10
hawkmoth_100,period_ns,10
hawkmoth_100,power_mw,88.9457
hawkmoth_100,setup_slack_ns,0.737424
hawkmoth_100,synth_cells,33258
hawkmoth_100,timed_endpoints,51102
hawkmoth_100,wire_length_um,3.64343e+06
hawkmoth_eco,bench_cycles,41512
hawkmoth_eco,bench_pixels_per_kcycle,1000
hawkmoth_eco,bench_strobe_latency_cycles,4
hawkmoth_eco,bench_workload_from_ns,1.88206e+06
hawkmoth_eco,bench_workload_to_ns,2.34948e+06
hawkmoth_eco,cell_area_um2,535019
hawkmoth_eco,core_area_um2,4.22331e+06
hawkmoth_eco,die_area_um2,5.06273e+06
hawkmoth_eco,eco_cells_added_or_moved,0
hawkmoth_eco,excepted_endpoints,9307
hawkmoth_eco,exceptions,11
hawkmoth_eco,hold_slack_ns,0.075513
hawkmoth_eco,max_delays_ns,11.26
hawkmoth_eco,period_ns,11.26
hawkmoth_eco,power_mw,79.3863
hawkmoth_eco,setup_slack_ns,0.807538
hawkmoth_eco,synth_cells,33490
hawkmoth_eco,timed_endpoints,51107
hawkmoth_eco,wire_length_um,3.67107e+06
hawkmoth_eco_100,bench_cycles,41512
hawkmoth_eco_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_100,bench_strobe_latency_cycles,4
hawkmoth_eco_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_100,cell_area_um2,553279
hawkmoth_eco_100,core_area_um2,4.22331e+06
hawkmoth_eco_100,die_area_um2,5.06273e+06
hawkmoth_eco_100,eco_cells_added_or_moved,0
hawkmoth_eco_100,excepted_endpoints,9323
hawkmoth_eco_100,exceptions,11
hawkmoth_eco_100,hold_slack_ns,0.090907
hawkmoth_eco_100,max_delays_ns,10
hawkmoth_eco_100,period_ns,10
hawkmoth_eco_100,power_mw,89.0419
hawkmoth_eco_100,setup_slack_ns,0.737913
hawkmoth_eco_100,synth_cells,33490
hawkmoth_eco_100,timed_endpoints,51102
hawkmoth_eco_100,wire_length_um,3.69482e+06
hawkmoth_eco_fix,bench_cycles,41512
hawkmoth_eco_fix,bench_pixels_per_kcycle,1000
hawkmoth_eco_fix,bench_strobe_latency_cycles,4
hawkmoth_eco_fix,bench_workload_from_ns,1.88206e+06
hawkmoth_eco_fix,bench_workload_to_ns,2.34948e+06
hawkmoth_eco_fix,cell_area_um2,535338
hawkmoth_eco_fix,core_area_um2,4.22331e+06
hawkmoth_eco_fix,die_area_um2,5.06273e+06
hawkmoth_eco_fix,eco_cells_added_or_moved,0
hawkmoth_eco_fix,excepted_endpoints,9307
hawkmoth_eco_fix,exceptions,11
hawkmoth_eco_fix,hold_slack_ns,0.074647
hawkmoth_eco_fix,max_delays_ns,11.26
hawkmoth_eco_fix,period_ns,11.26
hawkmoth_eco_fix,power_mw,79.4053
hawkmoth_eco_fix,setup_slack_ns,0.803476
hawkmoth_eco_fix,synth_cells,33498
hawkmoth_eco_fix,timed_endpoints,51107
hawkmoth_eco_fix,wire_length_um,3.69033e+06
hawkmoth_eco_fix_100,bench_cycles,41512
hawkmoth_eco_fix_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_fix_100,bench_strobe_latency_cycles,4
hawkmoth_eco_fix_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_fix_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_fix_100,cell_area_um2,553596
hawkmoth_eco_fix_100,core_area_um2,4.22331e+06
hawkmoth_eco_fix_100,die_area_um2,5.06273e+06
hawkmoth_eco_fix_100,eco_cells_added_or_moved,0
hawkmoth_eco_fix_100,excepted_endpoints,9323
hawkmoth_eco_fix_100,exceptions,11
hawkmoth_eco_fix_100,hold_slack_ns,0.091234
hawkmoth_eco_fix_100,max_delays_ns,10
hawkmoth_eco_fix_100,period_ns,10
hawkmoth_eco_fix_100,power_mw,89.0508
hawkmoth_eco_fix_100,setup_slack_ns,0.735052
hawkmoth_eco_fix_100,synth_cells,33498
hawkmoth_eco_fix_100,timed_endpoints,51102
hawkmoth_eco_fix_100,wire_length_um,3.70936e+06
hawkmoth_fix,bench_cycles,41512
hawkmoth_fix,bench_pixels_per_kcycle,1000
hawkmoth_fix,bench_strobe_latency_cycles,4
hawkmoth_fix,bench_workload_from_ns,1.88206e+06
hawkmoth_fix,bench_workload_to_ns,2.34948e+06
hawkmoth_fix,cell_area_um2,535338
hawkmoth_fix,core_area_um2,4.22331e+06
hawkmoth_fix,die_area_um2,5.06273e+06
hawkmoth_fix,eco_cells_added_or_moved,42
hawkmoth_fix,excepted_endpoints,9307
hawkmoth_fix,exceptions,11
hawkmoth_fix,hold_slack_ns,0.082695
hawkmoth_fix,max_delays_ns,11.26
hawkmoth_fix,period_ns,11.26
hawkmoth_fix,power_mw,79.327
hawkmoth_fix,setup_slack_ns,0.812773
hawkmoth_fix,synth_cells,33222
hawkmoth_fix,timed_endpoints,51107
hawkmoth_fix,wire_length_um,3.64164e+06
hawkmoth_fix_100,bench_cycles,41512
hawkmoth_fix_100,bench_pixels_per_kcycle,1000
hawkmoth_fix_100,bench_strobe_latency_cycles,4
hawkmoth_fix_100,bench_workload_from_ns,1.76978e+06
hawkmoth_fix_100,bench_workload_to_ns,2.1849e+06
hawkmoth_fix_100,cell_area_um2,553596
hawkmoth_fix_100,core_area_um2,4.22331e+06
hawkmoth_fix_100,die_area_um2,5.06273e+06
hawkmoth_fix_100,eco_cells_added_or_moved,38
hawkmoth_fix_100,excepted_endpoints,9323
hawkmoth_fix_100,exceptions,11
hawkmoth_fix_100,hold_slack_ns,0.083097
hawkmoth_fix_100,max_delays_ns,10
hawkmoth_fix_100,period_ns,10
hawkmoth_fix_100,power_mw,88.9548
hawkmoth_fix_100,setup_slack_ns,0.736957
hawkmoth_fix_100,synth_cells,33222
hawkmoth_fix_100,timed_endpoints,51102
hawkmoth_fix_100,wire_length_um,3.65806e+06
