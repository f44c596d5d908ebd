name,figure,value
mdet,bench_cycles_per_tone,16
mdet,bench_filter_ready_cycles,8803
mdet,bench_latency_cycles,25
mdet,cell_area_um2,2.02472e+06
mdet,core_area_um2,4.58467e+06
mdet,die_area_um2,4.66488e+06
mdet,excepted_endpoints,2166
mdet,exceptions,14
mdet,hold_slack_ns,0.040812
mdet,max_delays_ns,8.333
mdet,period_ns,8.333
mdet,power_mw,117.052
mdet,setup_slack_ns,-0.082576
mdet,synth_cells,91093
mdet,timed_endpoints,59195
mdet,wire_length_um,7.85979e+06
