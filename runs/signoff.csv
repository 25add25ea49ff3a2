name,figure,value
act_top,bench_bist_cycles,5128
act_top,bench_events_per_cycle,3
act_top,bench_idle_latency_cycles,10
act_top,cell_area_um2,6504.17
act_top,core_area_um2,55954.5
act_top,die_area_um2,56876
act_top,excepted_endpoints,0
act_top,exceptions,4
act_top,hold_slack_ns,0.004459
act_top,period_ns,1.176
act_top,power_mw,98.68
act_top,setup_slack_ns,0.012667
act_top,synth_cells,46730
act_top,timed_endpoints,41845
act_top,wire_length_um,309834
act_tracker,bench_bist_cycles,5128
act_tracker,bench_events_per_cycle,3
act_tracker,bench_idle_latency_cycles,10
act_tracker,cell_area_um2,3511.9
act_tracker,core_area_um2,8772.26
act_tracker,die_area_um2,8957.95
act_tracker,excepted_endpoints,0
act_tracker,exceptions,4
act_tracker,hold_slack_ns,0.004757
act_tracker,period_ns,1.176
act_tracker,power_mw,20.2565
act_tracker,setup_slack_ns,0.027792
act_tracker,synth_cells,25235
act_tracker,timed_endpoints,22753
act_tracker,wire_length_um,124463
