name,figure,value
fdeq_lane,bench_latency_cycles,144
fdeq_lane,bench_samples_per_cycle,1.5
fdeq_lane,cell_area_um2,6691.48
fdeq_lane,core_area_um2,14751.9
fdeq_lane,die_area_um2,15624.4
fdeq_lane,excepted_endpoints,0
fdeq_lane,exceptions,2
fdeq_lane,hold_slack_ns,0.010103
fdeq_lane,latency_spread_cycles,0
fdeq_lane,period_ns,0.88889
fdeq_lane,power_mw,90.185
fdeq_lane,setup_slack_ns,0.034625
fdeq_lane,synth_cells,38295
fdeq_lane,timed_endpoints,35072
fdeq_lane,wire_length_um,220879
fdeq_lane_1250,bench_latency_cycles,144
fdeq_lane_1250,bench_samples_per_cycle,1.5
fdeq_lane_1250,cell_area_um2,6975.06
fdeq_lane_1250,core_area_um2,14751.9
fdeq_lane_1250,die_area_um2,15624.4
fdeq_lane_1250,excepted_endpoints,0
fdeq_lane_1250,exceptions,2
fdeq_lane_1250,hold_slack_ns,0.010914
fdeq_lane_1250,latency_spread_cycles,0
fdeq_lane_1250,period_ns,0.8
fdeq_lane_1250,power_mw,100.877
fdeq_lane_1250,setup_slack_ns,0.033919
fdeq_lane_1250,synth_cells,40123
fdeq_lane_1250,timed_endpoints,35088
fdeq_lane_1250,wire_length_um,237415
