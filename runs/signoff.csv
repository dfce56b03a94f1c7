name,figure,value
csa_port,bench_cycles,8959
csa_port,bench_events_per_port_cycle,2
csa_port,bench_paired_events_per_port_cycle,2
csa_port,bench_updates_per_core_cycle,8
csa_port,cell_area_um2,3422.67
csa_port,core_area_um2,5326.72
csa_port,die_area_um2,5694.6
csa_port,excepted_endpoints,3784
csa_port,exceptions,54
csa_port,hold_slack_ns,0.007108
csa_port,max_delays_ns,2.10262
csa_port,period_ns,0.941
csa_port,power_mw,4.57448
csa_port,setup_slack_ns,0.010841
csa_port,synth_cells,20428
csa_port,timed_endpoints,26894
csa_port,wire_length_um,147303
csa_top,bench_cycles,8959
csa_top,bench_events_per_port_cycle,2
csa_top,bench_paired_events_per_port_cycle,2
csa_top,bench_updates_per_core_cycle,8
csa_top,cell_area_um2,9368.45
csa_top,core_area_um2,111756
csa_top,die_area_um2,113292
csa_top,excepted_endpoints,2652
csa_top,exceptions,32
csa_top,hold_slack_ns,-0.311086
csa_top,max_delays_ns,2.823
csa_top,period_ns,0.941
csa_top,power_mw,113.496
csa_top,setup_slack_ns,-0.140745
csa_top,synth_cells,52095
csa_top,timed_endpoints,70569
csa_top,wire_length_um,707099
