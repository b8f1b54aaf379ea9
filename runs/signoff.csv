name,figure,value
fmu,bench_latency_cycles,9
fmu,bench_quads_per_lane_cycle,1
fmu,bench_workload_strips_end_ns,5164
fmu,cell_area_um2,8629.26
fmu,core_area_um2,21099.2
fmu,die_area_um2,22384.3
fmu,excepted_endpoints,83
fmu,exceptions,5
fmu,hold_slack_ns,0.009296
fmu,max_delays_ns,2.272
fmu,multicycles,3
fmu,period_ns,1.136
fmu,power_mw,44.5985
fmu,setup_slack_ns,0.041331
fmu,synth_cells,45614
fmu,timed_endpoints,48752
fmu,wire_length_um,539112
fmu_eco,bench_latency_cycles,9
fmu_eco,bench_quads_per_lane_cycle,1
fmu_eco,cell_area_um2,8629.71
fmu_eco,core_area_um2,21364.9
fmu_eco,die_area_um2,22657.9
fmu_eco,excepted_endpoints,0
fmu_eco,exceptions,2
fmu_eco,hold_slack_ns,0.004387
fmu_eco,period_ns,1.136
fmu_eco,power_mw,44.4008
fmu_eco,setup_slack_ns,0.020105
fmu_eco,synth_cells,43931
fmu_eco,timed_endpoints,48756
fmu_eco,wire_length_um,539596
fmu_fast,bench_latency_cycles,9
fmu_fast,bench_quads_per_lane_cycle,1
fmu_fast,bench_workload_strips_end_ns,4546
fmu_fast,cell_area_um2,8811.29
fmu_fast,core_area_um2,21106
fmu_fast,die_area_um2,22391.4
fmu_fast,excepted_endpoints,83
fmu_fast,exceptions,5
fmu_fast,hold_slack_ns,0.010765
fmu_fast,max_delays_ns,2
fmu_fast,multicycles,3
fmu_fast,period_ns,1
fmu_fast,power_mw,50.1107
fmu_fast,setup_slack_ns,0.052415
fmu_fast,synth_cells,46031
fmu_fast,timed_endpoints,48752
fmu_fast,wire_length_um,530048
fmu_metal,bench_latency_cycles,9
fmu_metal,bench_quads_per_lane_cycle,1
fmu_metal,cell_area_um2,8629.71
fmu_metal,core_area_um2,21364.9
fmu_metal,die_area_um2,22657.9
fmu_metal,excepted_endpoints,0
fmu_metal,exceptions,2
fmu_metal,hold_slack_ns,0.004638
fmu_metal,period_ns,1.136
fmu_metal,power_mw,44.4008
fmu_metal,setup_slack_ns,0.020073
fmu_metal,synth_cells,45154
fmu_metal,timed_endpoints,48756
fmu_metal,wire_length_um,539662
