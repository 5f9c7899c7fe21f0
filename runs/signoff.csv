name,figure,value
fdeq_lane,bench_latency_cycles,144
fdeq_lane,bench_samples_per_cycle,1.5
fdeq_lane,cell_area_um2,6807.85
fdeq_lane,core_area_um2,14751.9
fdeq_lane,die_area_um2,15624.4
fdeq_lane,excepted_endpoints,0
fdeq_lane,exceptions,2
fdeq_lane,hold_slack_ns,0.009746
fdeq_lane,latency_spread_cycles,0
fdeq_lane,period_ns,0.88889
fdeq_lane,power_mw,90.4265
fdeq_lane,setup_slack_ns,0.029765
fdeq_lane,synth_cells,38295
fdeq_lane,timed_endpoints,35176
fdeq_lane,wire_length_um,224745
fdeq_lane_1250,bench_latency_cycles,144
fdeq_lane_1250,bench_samples_per_cycle,1.5
fdeq_lane_1250,cell_area_um2,7058.37
fdeq_lane_1250,core_area_um2,14751.9
fdeq_lane_1250,die_area_um2,15624.4
fdeq_lane_1250,excepted_endpoints,0
fdeq_lane_1250,exceptions,2
fdeq_lane_1250,hold_slack_ns,0.010768
fdeq_lane_1250,latency_spread_cycles,0
fdeq_lane_1250,period_ns,0.8
fdeq_lane_1250,power_mw,101.126
fdeq_lane_1250,setup_slack_ns,0.033566
fdeq_lane_1250,synth_cells,40123
fdeq_lane_1250,timed_endpoints,35192
fdeq_lane_1250,wire_length_um,237578
fdeq_lane_1250_fix1,bench_latency_cycles,144
fdeq_lane_1250_fix1,bench_samples_per_cycle,1.5
fdeq_lane_1250_fix1,cell_area_um2,7058.37
fdeq_lane_1250_fix1,core_area_um2,14751.9
fdeq_lane_1250_fix1,die_area_um2,15624.4
fdeq_lane_1250_fix1,excepted_endpoints,0
fdeq_lane_1250_fix1,exceptions,2
fdeq_lane_1250_fix1,hold_slack_ns,0.010768
fdeq_lane_1250_fix1,latency_spread_cycles,0
fdeq_lane_1250_fix1,period_ns,0.8
fdeq_lane_1250_fix1,power_mw,101.126
fdeq_lane_1250_fix1,setup_slack_ns,0.033566
fdeq_lane_1250_fix1,synth_cells,40196
fdeq_lane_1250_fix1,timed_endpoints,35192
fdeq_lane_1250_fix1,wire_length_um,237641
fdeq_lane_1250_metal,bench_latency_cycles,144
fdeq_lane_1250_metal,bench_samples_per_cycle,1.5
fdeq_lane_1250_metal,cell_area_um2,7058.37
fdeq_lane_1250_metal,core_area_um2,14751.9
fdeq_lane_1250_metal,die_area_um2,15624.4
fdeq_lane_1250_metal,excepted_endpoints,0
fdeq_lane_1250_metal,exceptions,2
fdeq_lane_1250_metal,hold_slack_ns,0.010768
fdeq_lane_1250_metal,latency_spread_cycles,0
fdeq_lane_1250_metal,period_ns,0.8
fdeq_lane_1250_metal,power_mw,101.127
fdeq_lane_1250_metal,setup_slack_ns,0.033564
fdeq_lane_1250_metal,synth_cells,40123
fdeq_lane_1250_metal,timed_endpoints,35192
fdeq_lane_1250_metal,wire_length_um,237596
fdeq_lane_compact,bench_latency_cycles,144
fdeq_lane_compact,bench_samples_per_cycle,1.5
fdeq_lane_compact,cell_area_um2,6876.03
fdeq_lane_compact,core_area_um2,12656.5
fdeq_lane_compact,die_area_um2,13436.4
fdeq_lane_compact,excepted_endpoints,0
fdeq_lane_compact,exceptions,2
fdeq_lane_compact,hold_slack_ns,0.009944
fdeq_lane_compact,latency_spread_cycles,0
fdeq_lane_compact,period_ns,0.88889
fdeq_lane_compact,power_mw,90.7894
fdeq_lane_compact,setup_slack_ns,0.035734
fdeq_lane_compact,synth_cells,38417
fdeq_lane_compact,timed_endpoints,35160
fdeq_lane_compact,wire_length_um,213834
fdeq_lane_compact_metal,bench_latency_cycles,144
fdeq_lane_compact_metal,bench_samples_per_cycle,1.5
fdeq_lane_compact_metal,cell_area_um2,6876.03
fdeq_lane_compact_metal,core_area_um2,12656.5
fdeq_lane_compact_metal,die_area_um2,13436.4
fdeq_lane_compact_metal,excepted_endpoints,0
fdeq_lane_compact_metal,exceptions,2
fdeq_lane_compact_metal,hold_slack_ns,0.009944
fdeq_lane_compact_metal,latency_spread_cycles,0
fdeq_lane_compact_metal,period_ns,0.88889
fdeq_lane_compact_metal,power_mw,90.79
fdeq_lane_compact_metal,setup_slack_ns,0.035743
fdeq_lane_compact_metal,synth_cells,38417
fdeq_lane_compact_metal,timed_endpoints,35160
fdeq_lane_compact_metal,wire_length_um,213856
fdeq_lane_fix1,bench_latency_cycles,144
fdeq_lane_fix1,bench_samples_per_cycle,1.5
fdeq_lane_fix1,cell_area_um2,6807.85
fdeq_lane_fix1,core_area_um2,14751.9
fdeq_lane_fix1,die_area_um2,15624.4
fdeq_lane_fix1,excepted_endpoints,0
fdeq_lane_fix1,exceptions,2
fdeq_lane_fix1,hold_slack_ns,0.009746
fdeq_lane_fix1,latency_spread_cycles,0
fdeq_lane_fix1,period_ns,0.88889
fdeq_lane_fix1,power_mw,90.4268
fdeq_lane_fix1,setup_slack_ns,0.029765
fdeq_lane_fix1,synth_cells,38417
fdeq_lane_fix1,timed_endpoints,35176
fdeq_lane_fix1,wire_length_um,224851
fdeq_lane_metal,bench_latency_cycles,144
fdeq_lane_metal,bench_samples_per_cycle,1.5
fdeq_lane_metal,cell_area_um2,6807.85
fdeq_lane_metal,core_area_um2,14751.9
fdeq_lane_metal,die_area_um2,15624.4
fdeq_lane_metal,excepted_endpoints,0
fdeq_lane_metal,exceptions,2
fdeq_lane_metal,hold_slack_ns,0.009746
fdeq_lane_metal,latency_spread_cycles,0
fdeq_lane_metal,period_ns,0.88889
fdeq_lane_metal,power_mw,90.427
fdeq_lane_metal,setup_slack_ns,0.029765
fdeq_lane_metal,synth_cells,38295
fdeq_lane_metal,timed_endpoints,35176
fdeq_lane_metal,wire_length_um,224762
fdeq_lane_sixmacro,bench_latency_cycles,144
fdeq_lane_sixmacro,bench_samples_per_cycle,1.5
fdeq_lane_sixmacro,cell_area_um2,6753.63
fdeq_lane_sixmacro,core_area_um2,11875.4
fdeq_lane_sixmacro,die_area_um2,12620.7
fdeq_lane_sixmacro,excepted_endpoints,0
fdeq_lane_sixmacro,exceptions,2
fdeq_lane_sixmacro,hold_slack_ns,0.009959
fdeq_lane_sixmacro,latency_spread_cycles,0
fdeq_lane_sixmacro,period_ns,0.88889
fdeq_lane_sixmacro,power_mw,71.4762
fdeq_lane_sixmacro,setup_slack_ns,0.036662
fdeq_lane_sixmacro,synth_cells,38198
fdeq_lane_sixmacro,timed_endpoints,34696
fdeq_lane_sixmacro,wire_length_um,192198
fdeq_lane_sixmacro_metal,bench_latency_cycles,144
fdeq_lane_sixmacro_metal,bench_samples_per_cycle,1.5
fdeq_lane_sixmacro_metal,cell_area_um2,6753.63
fdeq_lane_sixmacro_metal,core_area_um2,11875.4
fdeq_lane_sixmacro_metal,die_area_um2,12620.7
fdeq_lane_sixmacro_metal,excepted_endpoints,0
fdeq_lane_sixmacro_metal,exceptions,2
fdeq_lane_sixmacro_metal,hold_slack_ns,0.009959
fdeq_lane_sixmacro_metal,latency_spread_cycles,0
fdeq_lane_sixmacro_metal,period_ns,0.88889
fdeq_lane_sixmacro_metal,power_mw,71.4768
fdeq_lane_sixmacro_metal,setup_slack_ns,0.036662
fdeq_lane_sixmacro_metal,synth_cells,38198
fdeq_lane_sixmacro_metal,timed_endpoints,34696
fdeq_lane_sixmacro_metal,wire_length_um,192220
