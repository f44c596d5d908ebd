name,figure,value
mdet,bench_cycles_per_tone,16
mdet,bench_filter_ready_cycles,8804
mdet,bench_latency_cycles,11
mdet,cell_area_um2,1.93955e+06
mdet,core_area_um2,4.58467e+06
mdet,die_area_um2,4.66488e+06
mdet,excepted_endpoints,1992
mdet,exceptions,14
mdet,hold_slack_ns,-0.139551
mdet,max_delays_ns,8.333
mdet,period_ns,8.333
mdet,power_mw,121.698
mdet,setup_slack_ns,-2.95404
mdet,synth_cells,84919
mdet,timed_endpoints,54322
mdet,wire_length_um,7.74187e+06
