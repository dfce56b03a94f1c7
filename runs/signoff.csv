name,figure,value
csa_port,bench_cycles,4254
csa_port,bench_events_per_port_cycle,2
csa_port,bench_updates_per_core_cycle,8
csa_port,cell_area_um2,3537.15
csa_port,core_area_um2,5326.72
csa_port,die_area_um2,5694.6
csa_port,excepted_endpoints,3788
csa_port,exceptions,54
csa_port,hold_slack_ns,-0.004809
csa_port,max_delays_ns,2.41348
csa_port,period_ns,0.941
csa_port,power_mw,5.26834
csa_port,setup_slack_ns,-0.001287
csa_port,synth_cells,20136
csa_port,timed_endpoints,26015
csa_port,wire_length_um,148474
