name,figure,value
rocroi_ffd,bench_correlation_cycles,2610
rocroi_ffd,bench_ingress_gpix_s,1.2005
rocroi_ffd,bench_stuck_latency_cycles,14
rocroi_ffd,cell_area_um2,10117
rocroi_ffd,core_area_um2,38196.6
rocroi_ffd,die_area_um2,39256.5
rocroi_ffd,excepted_endpoints,20572
rocroi_ffd,exceptions,47
rocroi_ffd,hold_slack_ns,0.003824
rocroi_ffd,max_delays_ns,25.108
rocroi_ffd,period_ns,0.888
rocroi_ffd,power_mw,125.777
rocroi_ffd,setup_slack_ns,0.011052
rocroi_ffd,synth_cells,62090
rocroi_ffd,timed_endpoints,75323
rocroi_ffd,wire_length_um,578037
rocroi_ffd_eco,bench_correlation_cycles,2610
rocroi_ffd_eco,bench_ingress_gpix_s,1.2005
rocroi_ffd_eco,bench_stuck_latency_cycles,14
rocroi_ffd_eco,cell_area_um2,10073.3
rocroi_ffd_eco,core_area_um2,38196.6
rocroi_ffd_eco,die_area_um2,39256.5
rocroi_ffd_eco,excepted_endpoints,20388
rocroi_ffd_eco,exceptions,47
rocroi_ffd_eco,hold_slack_ns,0.003315
rocroi_ffd_eco,max_delays_ns,25.108
rocroi_ffd_eco,period_ns,0.888
rocroi_ffd_eco,power_mw,125.844
rocroi_ffd_eco,setup_slack_ns,0.010751
rocroi_ffd_eco,synth_cells,61984
rocroi_ffd_eco,timed_endpoints,75070
rocroi_ffd_eco,wire_length_um,570268
