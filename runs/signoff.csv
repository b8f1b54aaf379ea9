name,figure,value
fmu,bench_latency_cycles,9
fmu,bench_quads_per_lane_cycle,1
fmu,cell_area_um2,8683.45
fmu,core_area_um2,21364.9
fmu,die_area_um2,22657.9
fmu,excepted_endpoints,0
fmu,exceptions,2
fmu,hold_slack_ns,0.007356
fmu,period_ns,1.136
fmu,power_mw,50.2141
fmu,setup_slack_ns,0.018347
fmu,synth_cells,49593
fmu,timed_endpoints,48024
fmu,wire_length_um,513108
