name,figure,value
acu,bench_cycles,49239
acu,bench_gpix_per_s,3.743
acu,cell_area_um2,7316.58
acu,core_area_um2,37498.5
acu,die_area_um2,39236.6
acu,excepted_endpoints,4
acu,exceptions,6
acu,hold_slack_ns,0.010032
acu,max_delays_ns,1
acu,period_ns,1
acu,power_mw,76.2677
acu,setup_slack_ns,0.013144
acu,synth_cells,48116
acu,timed_endpoints,28524
acu,wire_length_um,375577
