name,figure,value
hawkmoth,bench_cycles,41512
hawkmoth,bench_pixels_per_kcycle,1000
hawkmoth,bench_strobe_latency_cycles,4
hawkmoth,bench_workload_from_ns,1.88206e+06
hawkmoth,bench_workload_to_ns,2.34948e+06
hawkmoth,cell_area_um2,516590
hawkmoth,core_area_um2,4.22331e+06
hawkmoth,die_area_um2,5.06273e+06
hawkmoth,excepted_endpoints,8959
hawkmoth,exceptions,11
hawkmoth,hold_slack_ns,0.092694
hawkmoth,max_delays_ns,11.26
hawkmoth,period_ns,11.26
hawkmoth,power_mw,76.5686
hawkmoth,setup_slack_ns,0.261894
hawkmoth,synth_cells,32010
hawkmoth,timed_endpoints,50014
hawkmoth,wire_length_um,3.49265e+06
hawkmoth_100,bench_cycles,41512
hawkmoth_100,bench_pixels_per_kcycle,1000
hawkmoth_100,bench_strobe_latency_cycles,4
hawkmoth_100,bench_workload_from_ns,1.76978e+06
hawkmoth_100,bench_workload_to_ns,2.1849e+06
hawkmoth_100,cell_area_um2,522096
hawkmoth_100,core_area_um2,4.22331e+06
hawkmoth_100,die_area_um2,5.06273e+06
hawkmoth_100,excepted_endpoints,8945
hawkmoth_100,exceptions,11
hawkmoth_100,hold_slack_ns,0.070844
hawkmoth_100,max_delays_ns,10
hawkmoth_100,period_ns,10
hawkmoth_100,power_mw,85.4259
hawkmoth_100,setup_slack_ns,0.565024
hawkmoth_100,synth_cells,32010
hawkmoth_100,timed_endpoints,49904
hawkmoth_100,wire_length_um,3.49267e+06
hawkmoth_eco,bench_cycles,41512
hawkmoth_eco,bench_pixels_per_kcycle,1000
hawkmoth_eco,bench_strobe_latency_cycles,4
hawkmoth_eco,bench_workload_from_ns,1.88206e+06
hawkmoth_eco,bench_workload_to_ns,2.34948e+06
hawkmoth_eco,cell_area_um2,516590
hawkmoth_eco,core_area_um2,4.22331e+06
hawkmoth_eco,die_area_um2,5.06273e+06
hawkmoth_eco,eco_cells_added_or_moved,0
hawkmoth_eco,excepted_endpoints,8959
hawkmoth_eco,exceptions,11
hawkmoth_eco,hold_slack_ns,0.092586
hawkmoth_eco,max_delays_ns,11.26
hawkmoth_eco,period_ns,11.26
hawkmoth_eco,power_mw,76.6494
hawkmoth_eco,setup_slack_ns,0.260808
hawkmoth_eco,synth_cells,32175
hawkmoth_eco,timed_endpoints,50014
hawkmoth_eco,wire_length_um,3.54483e+06
hawkmoth_eco_100,bench_cycles,41512
hawkmoth_eco_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_100,bench_strobe_latency_cycles,4
hawkmoth_eco_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_100,cell_area_um2,522096
hawkmoth_eco_100,core_area_um2,4.22331e+06
hawkmoth_eco_100,die_area_um2,5.06273e+06
hawkmoth_eco_100,eco_cells_added_or_moved,0
hawkmoth_eco_100,excepted_endpoints,8945
hawkmoth_eco_100,exceptions,11
hawkmoth_eco_100,hold_slack_ns,0.070525
hawkmoth_eco_100,max_delays_ns,10
hawkmoth_eco_100,period_ns,10
hawkmoth_eco_100,power_mw,85.5111
hawkmoth_eco_100,setup_slack_ns,0.577444
hawkmoth_eco_100,synth_cells,32175
hawkmoth_eco_100,timed_endpoints,49904
hawkmoth_eco_100,wire_length_um,3.54364e+06
hawkmoth_eco_fix,bench_cycles,41512
hawkmoth_eco_fix,bench_pixels_per_kcycle,1000
hawkmoth_eco_fix,bench_strobe_latency_cycles,4
hawkmoth_eco_fix,bench_workload_from_ns,1.88206e+06
hawkmoth_eco_fix,bench_workload_to_ns,2.34948e+06
hawkmoth_eco_fix,cell_area_um2,516773
hawkmoth_eco_fix,core_area_um2,4.22331e+06
hawkmoth_eco_fix,die_area_um2,5.06273e+06
hawkmoth_eco_fix,eco_cells_added_or_moved,0
hawkmoth_eco_fix,excepted_endpoints,8959
hawkmoth_eco_fix,exceptions,11
hawkmoth_eco_fix,hold_slack_ns,0.092685
hawkmoth_eco_fix,max_delays_ns,11.26
hawkmoth_eco_fix,period_ns,11.26
hawkmoth_eco_fix,power_mw,76.6555
hawkmoth_eco_fix,setup_slack_ns,0.253526
hawkmoth_eco_fix,synth_cells,32456
hawkmoth_eco_fix,timed_endpoints,50014
hawkmoth_eco_fix,wire_length_um,3.55256e+06
hawkmoth_eco_fix_100,bench_cycles,41512
hawkmoth_eco_fix_100,bench_pixels_per_kcycle,1000
hawkmoth_eco_fix_100,bench_strobe_latency_cycles,4
hawkmoth_eco_fix_100,bench_workload_from_ns,1.76978e+06
hawkmoth_eco_fix_100,bench_workload_to_ns,2.1849e+06
hawkmoth_eco_fix_100,cell_area_um2,522328
hawkmoth_eco_fix_100,core_area_um2,4.22331e+06
hawkmoth_eco_fix_100,die_area_um2,5.06273e+06
hawkmoth_eco_fix_100,eco_cells_added_or_moved,0
hawkmoth_eco_fix_100,excepted_endpoints,8945
hawkmoth_eco_fix_100,exceptions,11
hawkmoth_eco_fix_100,hold_slack_ns,0.070795
hawkmoth_eco_fix_100,max_delays_ns,10
hawkmoth_eco_fix_100,period_ns,10
hawkmoth_eco_fix_100,power_mw,85.5212
hawkmoth_eco_fix_100,setup_slack_ns,0.581529
hawkmoth_eco_fix_100,synth_cells,32456
hawkmoth_eco_fix_100,timed_endpoints,49904
hawkmoth_eco_fix_100,wire_length_um,3.55442e+06
hawkmoth_fix,bench_cycles,41512
hawkmoth_fix,bench_pixels_per_kcycle,1000
hawkmoth_fix,bench_strobe_latency_cycles,4
hawkmoth_fix,bench_workload_from_ns,1.88206e+06
hawkmoth_fix,bench_workload_to_ns,2.34948e+06
hawkmoth_fix,cell_area_um2,516773
hawkmoth_fix,core_area_um2,4.22331e+06
hawkmoth_fix,die_area_um2,5.06273e+06
hawkmoth_fix,eco_cells_added_or_moved,24
hawkmoth_fix,excepted_endpoints,8959
hawkmoth_fix,exceptions,11
hawkmoth_fix,hold_slack_ns,0.09284
hawkmoth_fix,max_delays_ns,11.26
hawkmoth_fix,period_ns,11.26
hawkmoth_fix,power_mw,76.5741
hawkmoth_fix,setup_slack_ns,0.260309
hawkmoth_fix,synth_cells,32068
hawkmoth_fix,timed_endpoints,50014
hawkmoth_fix,wire_length_um,3.50036e+06
hawkmoth_fix_100,bench_cycles,41512
hawkmoth_fix_100,bench_pixels_per_kcycle,1000
hawkmoth_fix_100,bench_strobe_latency_cycles,4
hawkmoth_fix_100,bench_workload_from_ns,1.76978e+06
hawkmoth_fix_100,bench_workload_to_ns,2.1849e+06
hawkmoth_fix_100,cell_area_um2,522328
hawkmoth_fix_100,core_area_um2,4.22331e+06
hawkmoth_fix_100,die_area_um2,5.06273e+06
hawkmoth_fix_100,eco_cells_added_or_moved,25
hawkmoth_fix_100,excepted_endpoints,8945
hawkmoth_fix_100,exceptions,11
hawkmoth_fix_100,hold_slack_ns,0.070912
hawkmoth_fix_100,max_delays_ns,10
hawkmoth_fix_100,period_ns,10
hawkmoth_fix_100,power_mw,85.4345
hawkmoth_fix_100,setup_slack_ns,0.568983
hawkmoth_fix_100,synth_cells,32068
hawkmoth_fix_100,timed_endpoints,49904
hawkmoth_fix_100,wire_length_um,3.50334e+06
