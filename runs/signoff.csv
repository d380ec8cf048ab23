name,figure,value
leveret,bench_cycles,5760
leveret,bench_latency_cycles,11
leveret,bench_throughput_pct,100
leveret,bench_workload_end_ns,14836.4
leveret,bench_workload_start_ns,9715.4
leveret,cell_area_um2,6543.52
leveret,core_area_um2,30263.9
leveret,die_area_um2,31876.3
leveret,excepted_endpoints,34768
leveret,exceptions,22
leveret,hold_slack_ns,0.010543
leveret,latency_spread_cycles,0
leveret,max_delays_ns,4.889
leveret,period_ns,0.889
leveret,power_mw,144.28
leveret,setup_slack_ns,0.065565
leveret,synth_cells,29215
leveret,timed_endpoints,50250
leveret,wire_length_um,322704
