name,figure,value
tcu,bench_checks_per_cycle,3
tcu,bench_latency_cycles,6
tcu,cell_area_um2,7494.6
tcu,core_area_um2,38561.2
tcu,die_area_um2,39415
tcu,excepted_endpoints,1064
tcu,exceptions,13
tcu,hold_slack_ns,0.005037
tcu,max_delays_ns,1.111
tcu,period_ns,1.111
tcu,power_mw,64.6564
tcu,setup_slack_ns,0.023251
tcu,synth_cells,48035
tcu,timed_endpoints,34338
tcu,wire_length_um,449529
