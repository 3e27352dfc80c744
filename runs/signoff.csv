name,figure,value
iso_tile,bench_cycles,4408
iso_tile,bench_event_interval_cycles,150
iso_tile,bench_latency_cycles,108
iso_tile,bench_latency_spread_cycles,0
iso_tile,cell_area_um2,5335.7
iso_tile,core_area_um2,9979.72
iso_tile,die_area_um2,10306.3
iso_tile,excepted_endpoints,0
iso_tile,exceptions,2
iso_tile,hold_slack_ns,0.006796
iso_tile,period_ns,1
iso_tile,power_mw,7.19563
iso_tile,setup_slack_ns,0.047255
iso_tile,synth_cells,29122
iso_tile,timed_endpoints,27774
iso_tile,wire_length_um,295507
iso_top,bench_cycles,4408
iso_top,bench_event_interval_cycles,150
iso_top,bench_latency_cycles,108
iso_top,bench_latency_spread_cycles,0
iso_top,cell_area_um2,836.469
iso_top,core_area_um2,184949
iso_top,die_area_um2,186129
iso_top,excepted_endpoints,0
iso_top,exceptions,2
iso_top,hold_slack_ns,0.009484
iso_top,period_ns,1
iso_top,power_mw,119.133
iso_top,setup_slack_ns,0.200932
iso_top,synth_cells,3711
iso_top,timed_endpoints,13600
iso_top,wire_length_um,55816
