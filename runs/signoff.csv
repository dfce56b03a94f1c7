name,figure,value
csa_port,bench_cycles,4254
csa_port,bench_events_per_port_cycle,2
csa_port,bench_updates_per_core_cycle,8
csa_port,cell_area_um2,3596.84
csa_port,core_area_um2,5338.15
csa_port,die_area_um2,5706.61
csa_port,excepted_endpoints,3788
csa_port,exceptions,54
csa_port,hold_slack_ns,-0.186413
csa_port,max_delays_ns,0.941
csa_port,period_ns,0.941
csa_port,power_mw,5.45751
csa_port,setup_slack_ns,-0.381865
csa_port,synth_cells,20224
csa_port,timed_endpoints,26015
csa_port,wire_length_um,153061
