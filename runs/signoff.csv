name,figure,value
padl,bench_idle_end_ns,7057
padl,bench_idle_start_ns,3998
padl,bench_line_words_per_cycle,0.618
padl,bench_replay_latency_cycles,7
padl,bench_words_per_cycle,1
padl,bench_workload_end_ns,13358
padl,bench_workload_start_ns,9358
padl,cell_area_um2,8784.39
padl,core_area_um2,20987.8
padl,die_area_um2,21646.4
padl,excepted_endpoints,11130
padl,exceptions,12
padl,hold_slack_ns,0.000739
padl,max_delays_ns,14.372
padl,multicycles,-1
padl,period_ns,1
padl,power_mw,105.58
padl,setup_slack_ns,0.010117
padl,synth_cells,48434
padl,timed_endpoints,51577
padl,wire_length_um,346618
