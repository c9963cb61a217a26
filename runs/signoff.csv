name,figure,value
hamal_composer,bench_bytes_per_cycle,3.989
hamal_composer,bench_chain_cycles_per_map,1
hamal_composer,bench_compose_latency_cycles,12
hamal_composer,bench_cycles,12204
hamal_composer,bench_lane_cycles_1500,1504
hamal_composer,cell_area_um2,9664.57
hamal_composer,core_area_um2,26705.9
hamal_composer,die_area_um2,26705.9
hamal_composer,excepted_endpoints,196
hamal_composer,exceptions,34
hamal_composer,hold_slack_ns,0.005963
hamal_composer,max_delays_ns,11.112
hamal_composer,period_ns,0.943
hamal_composer,power_mw,34.557
hamal_composer,setup_slack_ns,0.029139
hamal_composer,synth_cells,47558
hamal_composer,timed_endpoints,50258
hamal_composer,wire_length_um,532567
hamal_composer-g1150,bench_bytes_per_cycle,3.989
hamal_composer-g1150,bench_chain_cycles_per_map,1
hamal_composer-g1150,bench_compose_latency_cycles,12
hamal_composer-g1150,bench_cycles,12463
hamal_composer-g1150,bench_lane_cycles_1500,1504
hamal_composer-g1150,cell_area_um2,9786.11
hamal_composer-g1150,core_area_um2,26705.9
hamal_composer-g1150,die_area_um2,26705.9
hamal_composer-g1150,excepted_endpoints,196
hamal_composer-g1150,exceptions,34
hamal_composer-g1150,hold_slack_ns,0.00216
hamal_composer-g1150,max_delays_ns,13.928
hamal_composer-g1150,period_ns,0.869
hamal_composer-g1150,power_mw,36.606
hamal_composer-g1150,setup_slack_ns,0.006181
hamal_composer-g1150,synth_cells,47455
hamal_composer-g1150,timed_endpoints,50258
hamal_composer-g1150,wire_length_um,555319
hamal_composer-w6,bench_bytes_per_cycle,3.989
hamal_composer-w6,bench_chain_cycles_per_map,1
hamal_composer-w6,bench_compose_latency_cycles,12
hamal_composer-w6,bench_cycles,12204
hamal_composer-w6,bench_lane_cycles_1500,1504
hamal_composer-w6,cell_area_um2,9772.94
hamal_composer-w6,core_area_um2,26689.1
hamal_composer-w6,die_area_um2,26689.1
hamal_composer-w6,excepted_endpoints,196
hamal_composer-w6,exceptions,34
hamal_composer-w6,hold_slack_ns,0.00509
hamal_composer-w6,max_delays_ns,11.112
hamal_composer-w6,period_ns,0.943
hamal_composer-w6,power_mw,34.496
hamal_composer-w6,setup_slack_ns,0.038065
hamal_composer-w6,synth_cells,47558
hamal_composer-w6,timed_endpoints,50258
hamal_composer-w6,wire_length_um,519710
hamal_composer_eco,bench_bytes_per_cycle,3.989
hamal_composer_eco,bench_chain_cycles_per_map,1
hamal_composer_eco,bench_compose_latency_cycles,12
hamal_composer_eco,bench_cycles,12204
hamal_composer_eco,bench_lane_cycles_1500,1504
hamal_composer_eco,cell_area_um2,9664.57
hamal_composer_eco,core_area_um2,26705.9
hamal_composer_eco,die_area_um2,26705.9
hamal_composer_eco,excepted_endpoints,196
hamal_composer_eco,exceptions,34
hamal_composer_eco,hold_slack_ns,0.005963
hamal_composer_eco,max_delays_ns,11.112
hamal_composer_eco,period_ns,0.943
hamal_composer_eco,power_mw,34.557
hamal_composer_eco,setup_slack_ns,0.029139
hamal_composer_eco,synth_cells,47558
hamal_composer_eco,timed_endpoints,50258
hamal_composer_eco,wire_length_um,532567
hamal_composer_eco-g1150,bench_bytes_per_cycle,3.989
hamal_composer_eco-g1150,bench_chain_cycles_per_map,1
hamal_composer_eco-g1150,bench_compose_latency_cycles,12
hamal_composer_eco-g1150,bench_cycles,12463
hamal_composer_eco-g1150,bench_lane_cycles_1500,1504
hamal_composer_eco-g1150,cell_area_um2,9786.11
hamal_composer_eco-g1150,core_area_um2,26705.9
hamal_composer_eco-g1150,die_area_um2,26705.9
hamal_composer_eco-g1150,excepted_endpoints,196
hamal_composer_eco-g1150,exceptions,34
hamal_composer_eco-g1150,hold_slack_ns,0.00216
hamal_composer_eco-g1150,max_delays_ns,13.928
hamal_composer_eco-g1150,period_ns,0.869
hamal_composer_eco-g1150,power_mw,36.606
hamal_composer_eco-g1150,setup_slack_ns,0.006181
hamal_composer_eco-g1150,synth_cells,47455
hamal_composer_eco-g1150,timed_endpoints,50258
hamal_composer_eco-g1150,wire_length_um,555319
hamal_composer_eco-w6,bench_bytes_per_cycle,3.989
hamal_composer_eco-w6,bench_chain_cycles_per_map,1
hamal_composer_eco-w6,bench_compose_latency_cycles,12
hamal_composer_eco-w6,bench_cycles,12204
hamal_composer_eco-w6,bench_lane_cycles_1500,1504
hamal_composer_eco-w6,cell_area_um2,9772.94
hamal_composer_eco-w6,core_area_um2,26689.1
hamal_composer_eco-w6,die_area_um2,26689.1
hamal_composer_eco-w6,excepted_endpoints,196
hamal_composer_eco-w6,exceptions,34
hamal_composer_eco-w6,hold_slack_ns,0.00509
hamal_composer_eco-w6,max_delays_ns,11.112
hamal_composer_eco-w6,period_ns,0.943
hamal_composer_eco-w6,power_mw,34.496
hamal_composer_eco-w6,setup_slack_ns,0.038065
hamal_composer_eco-w6,synth_cells,47558
hamal_composer_eco-w6,timed_endpoints,50258
hamal_composer_eco-w6,wire_length_um,519710
hamal_lane,bench_bytes_per_cycle,3.989
hamal_lane,bench_chain_cycles_per_map,1
hamal_lane,bench_compose_latency_cycles,12
hamal_lane,bench_cycles,12204
hamal_lane,bench_lane_cycles_1500,1504
hamal_lane,cell_area_um2,1737.78
hamal_lane,core_area_um2,23290.7
hamal_lane,die_area_um2,23290.7
hamal_lane,excepted_endpoints,516
hamal_lane,exceptions,34
hamal_lane,hold_slack_ns,0.009663
hamal_lane,max_delays_ns,11.112
hamal_lane,period_ns,0.943
hamal_lane,power_mw,58.3225
hamal_lane,setup_slack_ns,0.026701
hamal_lane,synth_cells,7220
hamal_lane,timed_endpoints,13830
hamal_lane,wire_length_um,155562
hamal_lane-g1150,bench_bytes_per_cycle,3.989
hamal_lane-g1150,bench_chain_cycles_per_map,1
hamal_lane-g1150,bench_compose_latency_cycles,12
hamal_lane-g1150,bench_cycles,12463
hamal_lane-g1150,bench_lane_cycles_1500,1504
hamal_lane-g1150,cell_area_um2,1759.19
hamal_lane-g1150,core_area_um2,23290.7
hamal_lane-g1150,die_area_um2,23290.7
hamal_lane-g1150,excepted_endpoints,516
hamal_lane-g1150,exceptions,34
hamal_lane-g1150,hold_slack_ns,0.004276
hamal_lane-g1150,max_delays_ns,13.928
hamal_lane-g1150,period_ns,0.869
hamal_lane-g1150,power_mw,60.5839
hamal_lane-g1150,setup_slack_ns,0.006341
hamal_lane-g1150,synth_cells,7118
hamal_lane-g1150,timed_endpoints,13830
hamal_lane-g1150,wire_length_um,155581
hamal_lane-w6,bench_bytes_per_cycle,3.989
hamal_lane-w6,bench_chain_cycles_per_map,1
hamal_lane-w6,bench_compose_latency_cycles,12
hamal_lane-w6,bench_cycles,12204
hamal_lane-w6,bench_lane_cycles_1500,1504
hamal_lane-w6,cell_area_um2,1569.39
hamal_lane-w6,core_area_um2,18050.3
hamal_lane-w6,die_area_um2,18050.3
hamal_lane-w6,excepted_endpoints,516
hamal_lane-w6,exceptions,34
hamal_lane-w6,hold_slack_ns,0.004961
hamal_lane-w6,max_delays_ns,11.112
hamal_lane-w6,period_ns,0.943
hamal_lane-w6,power_mw,43.6178
hamal_lane-w6,setup_slack_ns,0.03634
hamal_lane-w6,synth_cells,6556
hamal_lane-w6,timed_endpoints,12596
hamal_lane-w6,wire_length_um,118140
hamal_lane_eco,bench_bytes_per_cycle,3.989
hamal_lane_eco,bench_chain_cycles_per_map,1
hamal_lane_eco,bench_compose_latency_cycles,12
hamal_lane_eco,bench_cycles,12204
hamal_lane_eco,bench_lane_cycles_1500,1504
hamal_lane_eco,cell_area_um2,1737.78
hamal_lane_eco,core_area_um2,23290.7
hamal_lane_eco,die_area_um2,23290.7
hamal_lane_eco,excepted_endpoints,516
hamal_lane_eco,exceptions,34
hamal_lane_eco,hold_slack_ns,0.009595
hamal_lane_eco,max_delays_ns,11.112
hamal_lane_eco,period_ns,0.943
hamal_lane_eco,power_mw,58.3324
hamal_lane_eco,setup_slack_ns,0.027662
hamal_lane_eco,synth_cells,7248
hamal_lane_eco,timed_endpoints,13850
hamal_lane_eco,wire_length_um,158670
hamal_lane_eco-g1150,bench_bytes_per_cycle,3.989
hamal_lane_eco-g1150,bench_chain_cycles_per_map,1
hamal_lane_eco-g1150,bench_compose_latency_cycles,12
hamal_lane_eco-g1150,bench_cycles,12463
hamal_lane_eco-g1150,bench_lane_cycles_1500,1504
hamal_lane_eco-g1150,cell_area_um2,1759.19
hamal_lane_eco-g1150,core_area_um2,23290.7
hamal_lane_eco-g1150,die_area_um2,23290.7
hamal_lane_eco-g1150,excepted_endpoints,516
hamal_lane_eco-g1150,exceptions,34
hamal_lane_eco-g1150,hold_slack_ns,0.004276
hamal_lane_eco-g1150,max_delays_ns,13.928
hamal_lane_eco-g1150,period_ns,0.869
hamal_lane_eco-g1150,power_mw,60.5942
hamal_lane_eco-g1150,setup_slack_ns,0.006267
hamal_lane_eco-g1150,synth_cells,7236
hamal_lane_eco-g1150,timed_endpoints,13850
hamal_lane_eco-g1150,wire_length_um,159009
hamal_lane_eco-w6,bench_bytes_per_cycle,3.989
hamal_lane_eco-w6,bench_chain_cycles_per_map,1
hamal_lane_eco-w6,bench_compose_latency_cycles,12
hamal_lane_eco-w6,bench_cycles,12204
hamal_lane_eco-w6,bench_lane_cycles_1500,1504
hamal_lane_eco-w6,cell_area_um2,1569.39
hamal_lane_eco-w6,core_area_um2,18050.3
hamal_lane_eco-w6,die_area_um2,18050.3
hamal_lane_eco-w6,excepted_endpoints,516
hamal_lane_eco-w6,exceptions,34
hamal_lane_eco-w6,hold_slack_ns,0.004617
hamal_lane_eco-w6,max_delays_ns,11.112
hamal_lane_eco-w6,period_ns,0.943
hamal_lane_eco-w6,power_mw,43.6233
hamal_lane_eco-w6,setup_slack_ns,0.036375
hamal_lane_eco-w6,synth_cells,6632
hamal_lane_eco-w6,timed_endpoints,12614
hamal_lane_eco-w6,wire_length_um,120238
hamal_sfm,bench_bytes_per_cycle,3.989
hamal_sfm,bench_chain_cycles_per_map,1
hamal_sfm,bench_compose_latency_cycles,12
hamal_sfm,bench_cycles,12204
hamal_sfm,bench_lane_cycles_1500,1504
hamal_sfm,cell_area_um2,2488.82
hamal_sfm,core_area_um2,151042
hamal_sfm,die_area_um2,151042
hamal_sfm,die_aspect_ratio,1.62837
hamal_sfm,excepted_endpoints,232
hamal_sfm,exceptions,34
hamal_sfm,hold_slack_ns,0.010087
hamal_sfm,max_delays_ns,11.489
hamal_sfm,period_ns,0.943
hamal_sfm,power_mw,274.651
hamal_sfm,setup_slack_ns,0.027979
hamal_sfm,synth_cells,10900
hamal_sfm,timed_endpoints,15746
hamal_sfm,wire_length_um,336810
hamal_sfm-g1150,bench_bytes_per_cycle,3.989
hamal_sfm-g1150,bench_chain_cycles_per_map,1
hamal_sfm-g1150,bench_compose_latency_cycles,12
hamal_sfm-g1150,bench_cycles,12463
hamal_sfm-g1150,bench_lane_cycles_1500,1504
hamal_sfm-g1150,cell_area_um2,2499.32
hamal_sfm-g1150,core_area_um2,151042
hamal_sfm-g1150,die_area_um2,151042
hamal_sfm-g1150,die_aspect_ratio,1.62837
hamal_sfm-g1150,excepted_endpoints,232
hamal_sfm-g1150,exceptions,34
hamal_sfm-g1150,hold_slack_ns,0.008617
hamal_sfm-g1150,max_delays_ns,14.096
hamal_sfm-g1150,period_ns,0.869
hamal_sfm-g1150,power_mw,285.937
hamal_sfm-g1150,setup_slack_ns,0.013472
hamal_sfm-g1150,synth_cells,10923
hamal_sfm-g1150,timed_endpoints,15746
hamal_sfm-g1150,wire_length_um,321805
hamal_sfm-w6,bench_bytes_per_cycle,3.989
hamal_sfm-w6,bench_chain_cycles_per_map,1
hamal_sfm-w6,bench_compose_latency_cycles,12
hamal_sfm-w6,bench_cycles,12204
hamal_sfm-w6,bench_lane_cycles_1500,1504
hamal_sfm-w6,cell_area_um2,2416.55
hamal_sfm-w6,core_area_um2,125266
hamal_sfm-w6,die_area_um2,125266
hamal_sfm-w6,die_aspect_ratio,1.54091
hamal_sfm-w6,excepted_endpoints,232
hamal_sfm-w6,exceptions,34
hamal_sfm-w6,hold_slack_ns,0.008152
hamal_sfm-w6,max_delays_ns,11.489
hamal_sfm-w6,period_ns,0.943
hamal_sfm-w6,power_mw,215.375
hamal_sfm-w6,setup_slack_ns,0.025468
hamal_sfm-w6,synth_cells,10900
hamal_sfm-w6,timed_endpoints,15746
hamal_sfm-w6,wire_length_um,281253
hamal_sfm_eco,bench_bytes_per_cycle,3.989
hamal_sfm_eco,bench_chain_cycles_per_map,1
hamal_sfm_eco,bench_compose_latency_cycles,12
hamal_sfm_eco,bench_cycles,12204
hamal_sfm_eco,bench_lane_cycles_1500,1504
hamal_sfm_eco,cell_area_um2,2488.82
hamal_sfm_eco,core_area_um2,151042
hamal_sfm_eco,die_area_um2,151042
hamal_sfm_eco,die_aspect_ratio,1.62837
hamal_sfm_eco,excepted_endpoints,232
hamal_sfm_eco,exceptions,34
hamal_sfm_eco,hold_slack_ns,0.010087
hamal_sfm_eco,max_delays_ns,11.489
hamal_sfm_eco,period_ns,0.943
hamal_sfm_eco,power_mw,274.69
hamal_sfm_eco,setup_slack_ns,0.027979
hamal_sfm_eco,synth_cells,10900
hamal_sfm_eco,timed_endpoints,15746
hamal_sfm_eco,wire_length_um,336810
hamal_sfm_eco-g1150,bench_bytes_per_cycle,3.989
hamal_sfm_eco-g1150,bench_chain_cycles_per_map,1
hamal_sfm_eco-g1150,bench_compose_latency_cycles,12
hamal_sfm_eco-g1150,bench_cycles,12463
hamal_sfm_eco-g1150,bench_lane_cycles_1500,1504
hamal_sfm_eco-g1150,cell_area_um2,2499.32
hamal_sfm_eco-g1150,core_area_um2,151042
hamal_sfm_eco-g1150,die_area_um2,151042
hamal_sfm_eco-g1150,die_aspect_ratio,1.62837
hamal_sfm_eco-g1150,excepted_endpoints,232
hamal_sfm_eco-g1150,exceptions,34
hamal_sfm_eco-g1150,hold_slack_ns,0.008617
hamal_sfm_eco-g1150,max_delays_ns,14.096
hamal_sfm_eco-g1150,period_ns,0.869
hamal_sfm_eco-g1150,power_mw,285.978
hamal_sfm_eco-g1150,setup_slack_ns,0.013472
hamal_sfm_eco-g1150,synth_cells,10923
hamal_sfm_eco-g1150,timed_endpoints,15746
hamal_sfm_eco-g1150,wire_length_um,321805
hamal_sfm_eco-w6,bench_bytes_per_cycle,3.989
hamal_sfm_eco-w6,bench_chain_cycles_per_map,1
hamal_sfm_eco-w6,bench_compose_latency_cycles,12
hamal_sfm_eco-w6,bench_cycles,12204
hamal_sfm_eco-w6,bench_lane_cycles_1500,1504
hamal_sfm_eco-w6,cell_area_um2,2416.55
hamal_sfm_eco-w6,core_area_um2,125266
hamal_sfm_eco-w6,die_area_um2,125266
hamal_sfm_eco-w6,die_aspect_ratio,1.54091
hamal_sfm_eco-w6,excepted_endpoints,232
hamal_sfm_eco-w6,exceptions,34
hamal_sfm_eco-w6,hold_slack_ns,0.008152
hamal_sfm_eco-w6,max_delays_ns,11.489
hamal_sfm_eco-w6,period_ns,0.943
hamal_sfm_eco-w6,power_mw,215.397
hamal_sfm_eco-w6,setup_slack_ns,0.025468
hamal_sfm_eco-w6,synth_cells,10900
hamal_sfm_eco-w6,timed_endpoints,15746
hamal_sfm_eco-w6,wire_length_um,281253
