name,figure,value
fmu,bench_latency_cycles,9
fmu,bench_quads_per_lane_cycle,1
fmu,cell_area_um2,12508.2
fmu,core_area_um2,27831.8
fmu,die_area_um2,29304.9
fmu,excepted_endpoints,0
fmu,exceptions,2
fmu,hold_slack_ns,-0.024371
fmu,period_ns,1.136
fmu,power_mw,54.995
fmu,setup_slack_ns,0.03672
fmu,synth_cells,74169
fmu,timed_endpoints,58624
fmu,wire_length_um,882961
