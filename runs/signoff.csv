name,figure,value
ade,bench_frames_per_cycle,0.5
ade,bench_latency_cycles,12
ade,bench_msgs_per_cycle,2
ade,cell_area_um2,7814.79
ade,core_area_um2,20586.7
ade,die_area_um2,21216.5
ade,excepted_endpoints,300
ade,exceptions,18
ade,hold_slack_ns,0.008512
ade,max_delays_ns,1.176
ade,period_ns,1.176
ade,power_mw,61.3547
ade,setup_slack_ns,0.158453
ade,synth_cells,37601
ade,timed_endpoints,52930
ade,wire_length_um,455697
ade_1g,bench_frames_per_cycle,0.5
ade_1g,bench_latency_cycles,12
ade_1g,bench_msgs_per_cycle,2
ade_1g,cell_area_um2,7835.03
ade_1g,core_area_um2,20586.7
ade_1g,die_area_um2,21216.5
ade_1g,excepted_endpoints,300
ade_1g,exceptions,18
ade_1g,hold_slack_ns,0.007656
ade_1g,max_delays_ns,1
ade_1g,period_ns,1
ade_1g,power_mw,71.7818
ade_1g,setup_slack_ns,0.025065
ade_1g,synth_cells,37693
ade_1g,timed_endpoints,52932
ade_1g,wire_length_um,453860
ade_mem,bench_frames_per_cycle,0.5
ade_mem,bench_latency_cycles,12
ade_mem,bench_msgs_per_cycle,2
ade_mem,cell_area_um2,7787.63
ade_mem,core_area_um2,20586.7
ade_mem,die_area_um2,21216.5
ade_mem,excepted_endpoints,300
ade_mem,exceptions,18
ade_mem,hold_slack_ns,0.006926
ade_mem,max_delays_ns,1.176
ade_mem,period_ns,1.176
ade_mem,power_mw,73.1908
ade_mem,setup_slack_ns,0.154718
ade_mem,synth_cells,38077
ade_mem,timed_endpoints,53008
ade_mem,wire_length_um,477464
ade_revb,bench_frames_per_cycle,0.5
ade_revb,bench_latency_cycles,12
ade_revb,bench_msgs_per_cycle,2
ade_revb,cell_area_um2,7778.81
ade_revb,core_area_um2,20586.7
ade_revb,die_area_um2,21216.5
ade_revb,excepted_endpoints,300
ade_revb,exceptions,18
ade_revb,hold_slack_ns,0.007777
ade_revb,max_delays_ns,1.176
ade_revb,period_ns,1.176
ade_revb,power_mw,61.2838
ade_revb,setup_slack_ns,0.157205
ade_revb,synth_cells,37912
ade_revb,timed_endpoints,52930
ade_revb,wire_length_um,461549
ade_wide,bench_frames_per_cycle,0.5
ade_wide,bench_latency_cycles,12
ade_wide,bench_msgs_per_cycle,2
ade_wide,cell_area_um2,7774.14
ade_wide,core_area_um2,20544.3
ade_wide,die_area_um2,21216.2
ade_wide,excepted_endpoints,300
ade_wide,exceptions,18
ade_wide,hold_slack_ns,0.00744
ade_wide,max_delays_ns,1.176
ade_wide,period_ns,1.176
ade_wide,power_mw,61.457
ade_wide,setup_slack_ns,0.155016
ade_wide,synth_cells,37912
ade_wide,timed_endpoints,52930
ade_wide,wire_length_um,476435
