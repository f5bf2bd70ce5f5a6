name,figure,value
ade,bench_frames_per_cycle,0.5
ade,bench_latency_cycles,12
ade,bench_msgs_per_cycle,2
ade,cell_area_um2,7724.95
ade,core_area_um2,20586.7
ade,die_area_um2,21216.5
ade,excepted_endpoints,300
ade,exceptions,18
ade,hold_slack_ns,0.007632
ade,max_delays_ns,1.176
ade,period_ns,1.176
ade,power_mw,61.1455
ade,setup_slack_ns,0.156818
ade,synth_cells,37601
ade,timed_endpoints,52930
ade,wire_length_um,447392
ade_revb,bench_frames_per_cycle,0.5
ade_revb,bench_latency_cycles,12
ade_revb,bench_msgs_per_cycle,2
ade_revb,cell_area_um2,7724.95
ade_revb,core_area_um2,20586.7
ade_revb,die_area_um2,21216.5
ade_revb,excepted_endpoints,300
ade_revb,exceptions,18
ade_revb,hold_slack_ns,0.007929
ade_revb,max_delays_ns,1.176
ade_revb,period_ns,1.176
ade_revb,power_mw,61.1461
ade_revb,setup_slack_ns,0.156819
ade_revb,synth_cells,37912
ade_revb,timed_endpoints,52930
ade_revb,wire_length_um,448125
