name,figure,value
siit,bench_lane_mpps,374.16
siit,bench_latency_cycles,15
siit,bench_small_cycles_per_beat,3
siit,cell_area_um2,2464.88
siit,core_area_um2,165977
siit,die_area_um2,165977
siit,excepted_endpoints,714
siit,exceptions,14
siit,hold_slack_ns,-0.007517
siit,max_delays_ns,10.8
siit,period_ns,0.8889
siit,power_mw,390.443
siit,setup_slack_ns,0.032677
siit,synth_cells,8003
siit,timed_endpoints,26785
siit,wire_length_um,523846
siit_1250,bench_lane_mpps,415.74
siit_1250,bench_latency_cycles,15
siit_1250,bench_small_cycles_per_beat,1
siit_1250,cell_area_um2,2417.1
siit_1250,core_area_um2,165977
siit_1250,die_area_um2,165977
siit_1250,excepted_endpoints,714
siit_1250,exceptions,14
siit_1250,hold_slack_ns,0.001336
siit_1250,max_delays_ns,11.5
siit_1250,period_ns,0.8
siit_1250,power_mw,433.217
siit_1250,setup_slack_ns,0.012271
siit_1250,synth_cells,8000
siit_1250,timed_endpoints,26785
siit_1250,wire_length_um,514643
siit_b0,bench_lane_mpps,374.16
siit_b0,bench_latency_cycles,15
siit_b0,bench_small_cycles_per_beat,3
siit_b0,cell_area_um2,2464.88
siit_b0,core_area_um2,165977
siit_b0,die_area_um2,165977
siit_b0,excepted_endpoints,714
siit_b0,exceptions,14
siit_b0,hold_slack_ns,-0.007517
siit_b0,max_delays_ns,10.8
siit_b0,period_ns,0.8889
siit_b0,power_mw,390.38
siit_b0,setup_slack_ns,0.032677
siit_b0,synth_cells,8003
siit_b0,timed_endpoints,26785
siit_b0,wire_length_um,523846
siit_lane,bench_lane_mpps,374.16
siit_lane,bench_latency_cycles,15
siit_lane,bench_small_cycles_per_beat,3
siit_lane,cell_area_um2,8697.55
siit_lane,core_area_um2,27758
siit_lane,die_area_um2,28138.2
siit_lane,excepted_endpoints,0
siit_lane,exceptions,1
siit_lane,hold_slack_ns,-0.045199
siit_lane,period_ns,0.8889
siit_lane,power_mw,80.9875
siit_lane,setup_slack_ns,0.021276
siit_lane,synth_cells,37496
siit_lane,timed_endpoints,61641
siit_lane,wire_length_um,774989
siit_lane_1250,bench_lane_mpps,415.74
siit_lane_1250,bench_latency_cycles,15
siit_lane_1250,bench_small_cycles_per_beat,1
siit_lane_1250,cell_area_um2,9310.72
siit_lane_1250,core_area_um2,27758
siit_lane_1250,die_area_um2,28138.2
siit_lane_1250,excepted_endpoints,0
siit_lane_1250,exceptions,1
siit_lane_1250,hold_slack_ns,0.004021
siit_lane_1250,period_ns,0.8
siit_lane_1250,power_mw,89.8293
siit_lane_1250,setup_slack_ns,0.006791
siit_lane_1250,synth_cells,39837
siit_lane_1250,timed_endpoints,65425
siit_lane_1250,wire_length_um,810569
siit_lane_b0,bench_lane_mpps,374.16
siit_lane_b0,bench_latency_cycles,15
siit_lane_b0,bench_small_cycles_per_beat,3
siit_lane_b0,cell_area_um2,8697.55
siit_lane_b0,core_area_um2,27758
siit_lane_b0,die_area_um2,28138.2
siit_lane_b0,excepted_endpoints,0
siit_lane_b0,exceptions,1
siit_lane_b0,hold_slack_ns,-0.045199
siit_lane_b0,period_ns,0.8889
siit_lane_b0,power_mw,80.9719
siit_lane_b0,setup_slack_ns,0.021268
siit_lane_b0,synth_cells,37442
siit_lane_b0,timed_endpoints,61641
siit_lane_b0,wire_length_um,775089
siit_map,bench_lane_mpps,374.16
siit_map,bench_latency_cycles,15
siit_map,bench_small_cycles_per_beat,3
siit_map,cell_area_um2,4095.3
siit_map,core_area_um2,26326
siit_map,die_area_um2,30419.7
siit_map,excepted_endpoints,0
siit_map,exceptions,1
siit_map,hold_slack_ns,-0.050186
siit_map,period_ns,0.8889
siit_map,power_mw,59.966
siit_map,setup_slack_ns,0.057992
siit_map,synth_cells,17829
siit_map,timed_endpoints,34115
siit_map,wire_length_um,407429
siit_map_1250,bench_lane_mpps,415.74
siit_map_1250,bench_latency_cycles,15
siit_map_1250,bench_small_cycles_per_beat,1
siit_map_1250,cell_area_um2,4112.29
siit_map_1250,core_area_um2,26326
siit_map_1250,die_area_um2,30419.7
siit_map_1250,excepted_endpoints,0
siit_map_1250,exceptions,1
siit_map_1250,hold_slack_ns,0.003821
siit_map_1250,period_ns,0.8
siit_map_1250,power_mw,66.4658
siit_map_1250,setup_slack_ns,0.007069
siit_map_1250,synth_cells,17959
siit_map_1250,timed_endpoints,34115
siit_map_1250,wire_length_um,392868
siit_map_b0,bench_lane_mpps,374.16
siit_map_b0,bench_latency_cycles,15
siit_map_b0,bench_small_cycles_per_beat,3
siit_map_b0,cell_area_um2,4095.3
siit_map_b0,core_area_um2,26326
siit_map_b0,die_area_um2,30419.7
siit_map_b0,excepted_endpoints,0
siit_map_b0,exceptions,1
siit_map_b0,hold_slack_ns,-0.050241
siit_map_b0,period_ns,0.8889
siit_map_b0,power_mw,59.9668
siit_map_b0,setup_slack_ns,0.057243
siit_map_b0,synth_cells,17824
siit_map_b0,timed_endpoints,34115
siit_map_b0,wire_length_um,408487
