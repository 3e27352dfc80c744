name,figure,value
iso_tile,bench_cycles,4408
iso_tile,bench_event_interval_cycles,150
iso_tile,bench_latency_cycles,108
iso_tile,bench_latency_spread_cycles,0
iso_tile,cell_area_um2,5312.41
iso_tile,core_area_um2,9979.72
iso_tile,die_area_um2,10306.3
iso_tile,excepted_endpoints,0
iso_tile,exceptions,2
iso_tile,hold_slack_ns,0.00756
iso_tile,period_ns,1
iso_tile,power_mw,4.75565
iso_tile,setup_slack_ns,0.031226
iso_tile,synth_cells,29040
iso_tile,timed_endpoints,27788
iso_tile,wire_length_um,300935
iso_top,bench_cycles,4408
iso_top,bench_event_interval_cycles,150
iso_top,bench_latency_cycles,108
iso_top,bench_latency_spread_cycles,0
iso_top,cell_area_um2,829.996
iso_top,core_area_um2,184949
iso_top,die_area_um2,186129
iso_top,excepted_endpoints,0
iso_top,exceptions,2
iso_top,hold_slack_ns,0.006138
iso_top,period_ns,1
iso_top,power_mw,80.082
iso_top,setup_slack_ns,0.190206
iso_top,synth_cells,3711
iso_top,timed_endpoints,13600
iso_top,wire_length_um,56201.9
