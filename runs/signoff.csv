name,figure,value
padl,bench_idle_end_ns,7057
padl,bench_idle_start_ns,3998
padl,bench_line_words_per_cycle,0.618
padl,bench_replay_latency_cycles,7
padl,bench_words_per_cycle,1
padl,bench_workload_end_ns,13358
padl,bench_workload_start_ns,9358
padl,cell_area_um2,8857.42
padl,core_area_um2,20987.8
padl,die_area_um2,21646.4
padl,excepted_endpoints,11276
padl,exceptions,12
padl,hold_slack_ns,0.004093
padl,max_delays_ns,14.372
padl,multicycles,-1
padl,period_ns,1
padl,power_mw,46.6926
padl,setup_slack_ns,0.013605
padl,synth_cells,48735
padl,timed_endpoints,51895
padl,wire_length_um,349277
padl-eco,bench_idle_end_ns,7057
padl-eco,bench_idle_start_ns,3998
padl-eco,bench_line_words_per_cycle,0.618
padl-eco,bench_replay_latency_cycles,7
padl-eco,bench_words_per_cycle,1
padl-eco,bench_workload_end_ns,13358
padl-eco,bench_workload_start_ns,9358
padl-eco,cell_area_um2,8756.37
padl-eco,core_area_um2,20987.8
padl-eco,die_area_um2,21646.4
padl-eco,excepted_endpoints,11150
padl-eco,exceptions,12
padl-eco,hold_slack_ns,0.005336
padl-eco,max_delays_ns,14.372
padl-eco,multicycles,-1
padl-eco,period_ns,1
padl-eco,power_mw,46.1311
padl-eco,setup_slack_ns,0.012102
padl-eco,synth_cells,48516
padl-eco,timed_endpoints,51649
padl-eco,wire_length_um,339599
