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
ade_1g,bench_frames_per_cycle,0.5
ade_1g,bench_latency_cycles,12
ade_1g,bench_msgs_per_cycle,2
ade_1g,cell_area_um2,7791.06
ade_1g,core_area_um2,20586.7
ade_1g,die_area_um2,21216.5
ade_1g,excepted_endpoints,300
ade_1g,exceptions,18
ade_1g,hold_slack_ns,0.008537
ade_1g,max_delays_ns,1
ade_1g,period_ns,1
ade_1g,power_mw,71.6949
ade_1g,setup_slack_ns,0.026
ade_1g,synth_cells,37693
ade_1g,timed_endpoints,52930
ade_1g,wire_length_um,446421
ade_mem,bench_frames_per_cycle,0.5
ade_mem,bench_latency_cycles,12
ade_mem,bench_msgs_per_cycle,2
ade_mem,cell_area_um2,7786.74
ade_mem,core_area_um2,20586.7
ade_mem,die_area_um2,21216.5
ade_mem,excepted_endpoints,300
ade_mem,exceptions,18
ade_mem,hold_slack_ns,0.007683
ade_mem,max_delays_ns,1.176
ade_mem,period_ns,1.176
ade_mem,power_mw,73.0985
ade_mem,setup_slack_ns,0.15623
ade_mem,synth_cells,38077
ade_mem,timed_endpoints,53006
ade_mem,wire_length_um,467143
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
ade_wide,bench_frames_per_cycle,0.5
ade_wide,bench_latency_cycles,12
ade_wide,bench_msgs_per_cycle,2
ade_wide,cell_area_um2,7758.75
ade_wide,core_area_um2,20544.3
ade_wide,die_area_um2,21216.2
ade_wide,excepted_endpoints,300
ade_wide,exceptions,18
ade_wide,hold_slack_ns,0.006735
ade_wide,max_delays_ns,1.176
ade_wide,period_ns,1.176
ade_wide,power_mw,61.4652
ade_wide,setup_slack_ns,0.155199
ade_wide,synth_cells,37912
ade_wide,timed_endpoints,52930
ade_wide,wire_length_um,476105
