name,figure,value
iso_tile,bench_cycles,4408
iso_tile,bench_event_interval_cycles,150
iso_tile,bench_latency_cycles,108
iso_tile,bench_latency_spread_cycles,0
iso_tile,cell_area_um2,5316.26
iso_tile,core_area_um2,9979.72
iso_tile,die_area_um2,10306.3
iso_tile,excepted_endpoints,0
iso_tile,exceptions,2
iso_tile,hold_slack_ns,0.006685
iso_tile,period_ns,1
iso_tile,power_mw,4.7858
iso_tile,setup_slack_ns,0.045194
iso_tile,synth_cells,29195
iso_tile,timed_endpoints,27822
iso_tile,wire_length_um,302199
iso_tile-eco,bench_cycles,4408
iso_tile-eco,bench_event_interval_cycles,150
iso_tile-eco,bench_latency_cycles,108
iso_tile-eco,bench_latency_spread_cycles,0
iso_tile-eco,cell_area_um2,5288.01
iso_tile-eco,core_area_um2,9979.72
iso_tile-eco,die_area_um2,10306.3
iso_tile-eco,excepted_endpoints,0
iso_tile-eco,exceptions,2
iso_tile-eco,hold_slack_ns,0.007556
iso_tile-eco,period_ns,1
iso_tile-eco,power_mw,4.61892
iso_tile-eco,setup_slack_ns,0.043662
iso_tile-eco,synth_cells,29099
iso_tile-eco,timed_endpoints,27796
iso_tile-eco,wire_length_um,298946
iso_tile-eco_trial,bench_cycles,4408
iso_tile-eco_trial,bench_event_interval_cycles,150
iso_tile-eco_trial,bench_latency_cycles,108
iso_tile-eco_trial,bench_latency_spread_cycles,0
iso_tile-eco_trial,cell_area_um2,5288.01
iso_tile-eco_trial,core_area_um2,9979.72
iso_tile-eco_trial,die_area_um2,10306.3
iso_tile-eco_trial,excepted_endpoints,0
iso_tile-eco_trial,exceptions,2
iso_tile-eco_trial,hold_slack_ns,0.007556
iso_tile-eco_trial,period_ns,1
iso_tile-eco_trial,power_mw,4.61408
iso_tile-eco_trial,setup_slack_ns,0.043855
iso_tile-eco_trial,synth_cells,29040
iso_tile-eco_trial,timed_endpoints,27788
iso_tile-eco_trial,wire_length_um,298468
iso_top,bench_cycles,4408
iso_top,bench_event_interval_cycles,150
iso_top,bench_latency_cycles,108
iso_top,bench_latency_spread_cycles,0
iso_top,cell_area_um2,859.768
iso_top,core_area_um2,184949
iso_top,die_area_um2,186129
iso_top,excepted_endpoints,0
iso_top,exceptions,2
iso_top,hold_slack_ns,0.009387
iso_top,period_ns,1
iso_top,power_mw,80.6768
iso_top,setup_slack_ns,0.19525
iso_top,synth_cells,3702
iso_top,timed_endpoints,13600
iso_top,wire_length_um,56089.5
iso_top-eco,bench_cycles,4408
iso_top-eco,bench_event_interval_cycles,150
iso_top-eco,bench_latency_cycles,108
iso_top-eco,bench_latency_spread_cycles,0
iso_top-eco,cell_area_um2,866.985
iso_top-eco,core_area_um2,184949
iso_top-eco,die_area_um2,186129
iso_top-eco,excepted_endpoints,0
iso_top-eco,exceptions,2
iso_top-eco,hold_slack_ns,0.008342
iso_top-eco,period_ns,1
iso_top-eco,power_mw,78.0257
iso_top-eco,setup_slack_ns,0.169617
iso_top-eco,synth_cells,3711
iso_top-eco,timed_endpoints,13600
iso_top-eco,wire_length_um,56321
