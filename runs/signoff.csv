name,figure,value
ste,bench_events_per_cycle,1
ste,bench_traffic_end_ns,23246
ste,bench_traffic_start_ns,3915
ste,cell_area_um2,7010.4
ste,core_area_um2,14741.5
ste,die_area_um2,15877.6
ste,excepted_endpoints,218
ste,exceptions,15
ste,hold_slack_ns,0.007582
ste,max_delays_ns,0.943
ste,period_ns,0.943
ste,power_mw,82.2688
ste,setup_slack_ns,0.008758
ste,synth_cells,45412
ste,timed_endpoints,29174
ste,wire_length_um,446455
ste-1.1,bench_events_per_cycle,1
ste-1.1,bench_traffic_end_ns,23246
ste-1.1,bench_traffic_start_ns,3915
ste-1.1,cell_area_um2,7013.53
ste-1.1,core_area_um2,14741.5
ste-1.1,die_area_um2,15877.6
ste-1.1,excepted_endpoints,218
ste-1.1,exceptions,15
ste-1.1,hold_slack_ns,0.007142
ste-1.1,max_delays_ns,0.943
ste-1.1,period_ns,0.943
ste-1.1,power_mw,82.2742
ste-1.1,setup_slack_ns,0.008525
ste-1.1,synth_cells,45515
ste-1.1,timed_endpoints,29186
ste-1.1,wire_length_um,447384
ste-1.2,bench_events_per_cycle,1
ste-1.2,bench_traffic_end_ns,23246
ste-1.2,bench_traffic_start_ns,3915
ste-1.2,cell_area_um2,7116.21
ste-1.2,core_area_um2,14741.5
ste-1.2,die_area_um2,15877.6
ste-1.2,excepted_endpoints,228
ste-1.2,exceptions,15
ste-1.2,hold_slack_ns,0.003637
ste-1.2,max_delays_ns,0.943
ste-1.2,period_ns,0.943
ste-1.2,power_mw,81.8817
ste-1.2,setup_slack_ns,0.035755
ste-1.2,synth_cells,45732
ste-1.2,timed_endpoints,29232
ste-1.2,wire_length_um,453184
ste-2.0,bench_events_per_cycle,1
ste-2.0,bench_traffic_end_ns,23246
ste-2.0,bench_traffic_start_ns,3915
ste-2.0,cell_area_um2,7175.5
ste-2.0,core_area_um2,14741.5
ste-2.0,die_area_um2,15877.6
ste-2.0,excepted_endpoints,218
ste-2.0,exceptions,15
ste-2.0,hold_slack_ns,0.002844
ste-2.0,max_delays_ns,0.833
ste-2.0,period_ns,0.833
ste-2.0,power_mw,83.8392
ste-2.0,setup_slack_ns,0.035345
ste-2.0,synth_cells,45515
ste-2.0,timed_endpoints,29142
ste-2.0,wire_length_um,456143
