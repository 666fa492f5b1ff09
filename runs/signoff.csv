name,figure,value
tcu,bench_checks_per_cycle,3
tcu,bench_latency_cycles,6
tcu,cell_area_um2,7017.31
tcu,core_area_um2,38561.2
tcu,die_area_um2,39415
tcu,excepted_endpoints,1080
tcu,exceptions,13
tcu,hold_slack_ns,0.007593
tcu,max_delays_ns,1.111
tcu,period_ns,1.111
tcu,power_mw,64.4453
tcu,setup_slack_ns,0.014534
tcu,synth_cells,47770
tcu,timed_endpoints,34348
tcu,wire_length_um,468568
tcu_eco,bench_checks_per_cycle,3
tcu_eco,bench_latency_cycles,6
tcu_eco,cell_area_um2,7497.37
tcu_eco,core_area_um2,38561.2
tcu_eco,die_area_um2,39415
tcu_eco,excepted_endpoints,1080
tcu_eco,exceptions,13
tcu_eco,hold_slack_ns,0.007012
tcu_eco,max_delays_ns,1.111
tcu_eco,moved_unchanged_cells,-4131
tcu_eco,period_ns,1.111
tcu_eco,power_mw,64.8422
tcu_eco,setup_slack_ns,0.010354
tcu_eco,synth_cells,47770
tcu_eco,timed_endpoints,34348
tcu_eco,wire_length_um,474714
