name,figure,value
leveret,bench_cycles,5760
leveret,bench_latency_cycles,11
leveret,bench_throughput_pct,100
leveret,bench_workload_end_ns,14836.4
leveret,bench_workload_start_ns,9715.4
leveret,cell_area_um2,6583.38
leveret,core_area_um2,30263.9
leveret,die_area_um2,31876.3
leveret,excepted_endpoints,34768
leveret,exceptions,22
leveret,hold_slack_ns,0.016912
leveret,latency_spread_cycles,0
leveret,max_delays_ns,4.889
leveret,period_ns,0.889
leveret,power_mw,143.934
leveret,setup_slack_ns,0.07253
leveret,synth_cells,29226
leveret,timed_endpoints,50450
leveret,wire_length_um,278180
leveret-1333,bench_cycles,6679
leveret-1333,bench_latency_cycles,11
leveret-1333,bench_throughput_pct,100
leveret-1333,bench_workload_end_ns,14717.2
leveret-1333,bench_workload_start_ns,9707.4
leveret-1333,cell_area_um2,6672.09
leveret-1333,core_area_um2,30263.9
leveret-1333,die_area_um2,31876.3
leveret-1333,excepted_endpoints,34768
leveret-1333,exceptions,22
leveret-1333,hold_slack_ns,0.011839
leveret-1333,latency_spread_cycles,0
leveret-1333,max_delays_ns,4.75
leveret-1333,period_ns,0.75
leveret-1333,power_mw,170.661
leveret-1333,setup_slack_ns,0.034341
leveret-1333,synth_cells,29346
leveret-1333,timed_endpoints,50450
leveret-1333,wire_length_um,312825
leveret-1333-metal,bench_cycles,6679
leveret-1333-metal,bench_latency_cycles,11
leveret-1333-metal,bench_throughput_pct,100
leveret-1333-metal,bench_workload_end_ns,14717.2
leveret-1333-metal,bench_workload_start_ns,9707.4
leveret-1333-metal,cell_area_um2,6636.5
leveret-1333-metal,core_area_um2,30263.9
leveret-1333-metal,die_area_um2,31876.3
leveret-1333-metal,excepted_endpoints,34768
leveret-1333-metal,exceptions,22
leveret-1333-metal,hold_slack_ns,0.012961
leveret-1333-metal,latency_spread_cycles,0
leveret-1333-metal,max_delays_ns,4.75
leveret-1333-metal,period_ns,0.75
leveret-1333-metal,power_mw,170.197
leveret-1333-metal,setup_slack_ns,0.030272
leveret-1333-metal,synth_cells,29346
leveret-1333-metal,timed_endpoints,50442
leveret-1333-metal,wire_length_um,272702
leveret-compact,bench_cycles,5760
leveret-compact,bench_latency_cycles,11
leveret-compact,bench_throughput_pct,100
leveret-compact,bench_workload_end_ns,14836.4
leveret-compact,bench_workload_start_ns,9715.4
leveret-compact,cell_area_um2,6639.7
leveret-compact,core_area_um2,24033.1
leveret-compact,die_area_um2,25472.4
leveret-compact,excepted_endpoints,34768
leveret-compact,exceptions,22
leveret-compact,hold_slack_ns,0.014813
leveret-compact,latency_spread_cycles,0
leveret-compact,max_delays_ns,4.889
leveret-compact,period_ns,0.889
leveret-compact,power_mw,143.84
leveret-compact,setup_slack_ns,0.063271
leveret-compact,synth_cells,29226
leveret-compact,timed_endpoints,50470
leveret-compact,wire_length_um,269015
leveret-eco,bench_cycles,5760
leveret-eco,bench_latency_cycles,11
leveret-eco,bench_throughput_pct,100
leveret-eco,bench_workload_end_ns,14836.4
leveret-eco,bench_workload_start_ns,9715.4
leveret-eco,cell_area_um2,6547.09
leveret-eco,core_area_um2,30263.9
leveret-eco,die_area_um2,31876.3
leveret-eco,excepted_endpoints,34768
leveret-eco,exceptions,22
leveret-eco,hold_slack_ns,0.009965
leveret-eco,latency_spread_cycles,0
leveret-eco,max_delays_ns,4.889
leveret-eco,period_ns,0.889
leveret-eco,power_mw,144.285
leveret-eco,setup_slack_ns,0.066825
leveret-eco,synth_cells,29199
leveret-eco,timed_endpoints,50274
leveret-eco,wire_length_um,323036
leveret-large,bench_cycles,5670
leveret-large,bench_latency_cycles,11
leveret-large,bench_throughput_pct,100
leveret-large,bench_workload_end_ns,14756.4
leveret-large,bench_workload_start_ns,9715.4
leveret-large,cell_area_um2,10891.2
leveret-large,core_area_um2,55252.8
leveret-large,die_area_um2,57425.1
leveret-large,excepted_endpoints,61508
leveret-large,exceptions,22
leveret-large,hold_slack_ns,0.017093
leveret-large,latency_spread_cycles,0
leveret-large,max_delays_ns,4.889
leveret-large,period_ns,0.889
leveret-large,power_mw,147.268
leveret-large,setup_slack_ns,0.043108
leveret-large,synth_cells,48096
leveret-large,timed_endpoints,79296
leveret-large,wire_length_um,510191
leveret-metal,bench_cycles,5760
leveret-metal,bench_latency_cycles,11
leveret-metal,bench_throughput_pct,100
leveret-metal,bench_workload_end_ns,14836.4
leveret-metal,bench_workload_start_ns,9715.4
leveret-metal,cell_area_um2,6602.87
leveret-metal,core_area_um2,30263.9
leveret-metal,die_area_um2,31876.3
leveret-metal,excepted_endpoints,34768
leveret-metal,exceptions,22
leveret-metal,hold_slack_ns,0.015208
leveret-metal,latency_spread_cycles,0
leveret-metal,max_delays_ns,4.889
leveret-metal,period_ns,0.889
leveret-metal,power_mw,144.371
leveret-metal,setup_slack_ns,0.082515
leveret-metal,synth_cells,29226
leveret-metal,timed_endpoints,50442
leveret-metal,wire_length_um,309649
