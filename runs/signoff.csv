name,figure,value
act_tracker,bench_bist_cycles,5127
act_tracker,bench_events_per_cycle,3
act_tracker,bench_idle_latency_cycles,9
act_tracker,cell_area_um2,4854.53
act_tracker,core_area_um2,10634.8
act_tracker,die_area_um2,10839.1
act_tracker,excepted_endpoints,0
act_tracker,exceptions,4
act_tracker,hold_slack_ns,0.001135
act_tracker,period_ns,1.176
act_tracker,power_mw,36.2524
act_tracker,setup_slack_ns,0.015682
act_tracker,synth_cells,35914
act_tracker,timed_endpoints,28328
act_tracker,wire_length_um,191062
