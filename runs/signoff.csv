name,figure,value
limpet_wdm,bench_finger_cycles,32
limpet_wdm,bench_lanes,2
limpet_wdm,bench_latency_cycles,55
limpet_wdm,bench_load_end_ns,221628
limpet_wdm,bench_load_start_ns,13264
limpet_wdm,cell_area_um2,972032
limpet_wdm,core_area_um2,3.46778e+06
limpet_wdm,die_area_um2,3.5721e+06
limpet_wdm,excepted_endpoints,7318
limpet_wdm,exceptions,12
limpet_wdm,finger_lane_cycles,64
limpet_wdm,hold_slack_ns,0.038654
limpet_wdm,latency_slack_cycles,5
limpet_wdm,max_delays_ns,50.431
limpet_wdm,period_ns,8.477
limpet_wdm,power_mw,25.7677
limpet_wdm,setup_slack_ns,0.180718
limpet_wdm,synth_cells,40834
limpet_wdm,timed_endpoints,39964
limpet_wdm,wire_length_um,3.28283e+06
limpet_wdm_eco1,bench_finger_cycles,32
limpet_wdm_eco1,bench_lanes,2
limpet_wdm_eco1,bench_latency_cycles,55
limpet_wdm_eco1,bench_load_end_ns,221628
limpet_wdm_eco1,bench_load_start_ns,13264
limpet_wdm_eco1,cell_area_um2,972059
limpet_wdm_eco1,core_area_um2,3.46778e+06
limpet_wdm_eco1,die_area_um2,3.5721e+06
limpet_wdm_eco1,excepted_endpoints,7318
limpet_wdm_eco1,exceptions,12
limpet_wdm_eco1,finger_lane_cycles,64
limpet_wdm_eco1,hold_slack_ns,0.032438
limpet_wdm_eco1,latency_slack_cycles,5
limpet_wdm_eco1,max_delays_ns,50.431
limpet_wdm_eco1,period_ns,8.477
limpet_wdm_eco1,power_mw,26.204
limpet_wdm_eco1,setup_slack_ns,0.052103
limpet_wdm_eco1,synth_cells,40834
limpet_wdm_eco1,timed_endpoints,39964
limpet_wdm_eco1,wire_length_um,3.28285e+06
limpet_wdm_fill1,bench_finger_cycles,32
limpet_wdm_fill1,bench_lanes,2
limpet_wdm_fill1,bench_latency_cycles,55
limpet_wdm_fill1,bench_load_end_ns,221628
limpet_wdm_fill1,bench_load_start_ns,13264
limpet_wdm_fill1,cell_area_um2,972059
limpet_wdm_fill1,core_area_um2,3.46778e+06
limpet_wdm_fill1,die_area_um2,3.5721e+06
limpet_wdm_fill1,excepted_endpoints,7318
limpet_wdm_fill1,exceptions,12
limpet_wdm_fill1,finger_lane_cycles,64
limpet_wdm_fill1,hold_slack_ns,0.032438
limpet_wdm_fill1,latency_slack_cycles,5
limpet_wdm_fill1,max_delays_ns,50.431
limpet_wdm_fill1,period_ns,8.477
limpet_wdm_fill1,power_mw,26.204
limpet_wdm_fill1,setup_slack_ns,0.052103
limpet_wdm_fill1,synth_cells,40834
limpet_wdm_fill1,timed_endpoints,39964
limpet_wdm_fill1,wire_length_um,3.28285e+06
limpet_wdm_spare1,bench_finger_cycles,32
limpet_wdm_spare1,bench_lanes,2
limpet_wdm_spare1,bench_latency_cycles,55
limpet_wdm_spare1,bench_load_end_ns,221628
limpet_wdm_spare1,bench_load_start_ns,13264
limpet_wdm_spare1,cell_area_um2,935869
limpet_wdm_spare1,core_area_um2,3.46778e+06
limpet_wdm_spare1,die_area_um2,3.5721e+06
limpet_wdm_spare1,excepted_endpoints,7343
limpet_wdm_spare1,exceptions,13
limpet_wdm_spare1,finger_lane_cycles,64
limpet_wdm_spare1,hold_slack_ns,0.030458
limpet_wdm_spare1,latency_slack_cycles,5
limpet_wdm_spare1,max_delays_ns,50.431
limpet_wdm_spare1,period_ns,8.477
limpet_wdm_spare1,power_mw,22.5312
limpet_wdm_spare1,setup_slack_ns,0.109614
limpet_wdm_spare1,synth_cells,40842
limpet_wdm_spare1,timed_endpoints,39964
limpet_wdm_spare1,wire_length_um,3.27202e+06
limpet_wdm_tree1,bench_finger_cycles,32
limpet_wdm_tree1,bench_lanes,2
limpet_wdm_tree1,bench_latency_cycles,55
limpet_wdm_tree1,bench_load_end_ns,221628
limpet_wdm_tree1,bench_load_start_ns,13264
limpet_wdm_tree1,cell_area_um2,925515
limpet_wdm_tree1,core_area_um2,3.46778e+06
limpet_wdm_tree1,die_area_um2,3.5721e+06
limpet_wdm_tree1,excepted_endpoints,7318
limpet_wdm_tree1,exceptions,12
limpet_wdm_tree1,finger_lane_cycles,64
limpet_wdm_tree1,hold_slack_ns,0.031049
limpet_wdm_tree1,latency_slack_cycles,5
limpet_wdm_tree1,max_delays_ns,50.431
limpet_wdm_tree1,period_ns,8.477
limpet_wdm_tree1,power_mw,22.2281
limpet_wdm_tree1,setup_slack_ns,0.019906
limpet_wdm_tree1,synth_cells,40834
limpet_wdm_tree1,timed_endpoints,39964
limpet_wdm_tree1,wire_length_um,3.26581e+06
