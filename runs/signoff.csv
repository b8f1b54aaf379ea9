name,figure,value
fmu,bench_latency_cycles,9
fmu,bench_quads_per_lane_cycle,1
fmu,cell_area_um2,8742.84
fmu,core_area_um2,21364.9
fmu,die_area_um2,22657.9
fmu,excepted_endpoints,0
fmu,exceptions,2
fmu,hold_slack_ns,0.00471
fmu,period_ns,1.136
fmu,power_mw,50.7049
fmu,setup_slack_ns,0.030694
fmu,synth_cells,49593
fmu,timed_endpoints,48024
fmu,wire_length_um,525738
