name,figure,value
esu_lane,bench_cycles,40696
esu_lane,bench_dest_latency_slack,5
esu_lane,bench_edges_per_cycle,1.629
esu_lane,bench_edges_per_cycle_low_degree,1.507
esu_lane,cell_area_um2,4275.42
esu_lane,core_area_um2,6760.92
esu_lane,die_area_um2,7128
esu_lane,excepted_endpoints,0
esu_lane,exceptions,2
esu_lane,hold_slack_ns,0.009784
esu_lane,period_ns,0.9375
esu_lane,power_mw,10.0015
esu_lane,setup_slack_ns,0.02487
esu_lane,synth_cells,23229
esu_lane,timed_endpoints,19710
esu_lane,wire_length_um,125959
esu_lane_1200,bench_cycles,40696
esu_lane_1200,bench_dest_latency_slack,5
esu_lane_1200,bench_edges_per_cycle,1.629
esu_lane_1200,bench_edges_per_cycle_low_degree,1.507
esu_lane_1200,cell_area_um2,4220.39
esu_lane_1200,core_area_um2,6760.92
esu_lane_1200,die_area_um2,7128
esu_lane_1200,excepted_endpoints,0
esu_lane_1200,exceptions,2
esu_lane_1200,hold_slack_ns,0.008581
esu_lane_1200,period_ns,0.8333
esu_lane_1200,power_mw,11.4236
esu_lane_1200,setup_slack_ns,0.026577
esu_lane_1200,synth_cells,23229
esu_lane_1200,timed_endpoints,19710
esu_lane_1200,wire_length_um,123600
esu_mem,bench_gather_latency_max,6
esu_mem,bench_gather_latency_min,6
esu_mem,cell_area_um2,2804.33
esu_mem,core_area_um2,44706.2
esu_mem,die_area_um2,45722.9
esu_mem,excepted_endpoints,0
esu_mem,exceptions,2
esu_mem,gather_latency_spread,0
esu_mem,hold_slack_ns,0.014206
esu_mem,period_ns,0.9375
esu_mem,power_mw,56.9372
esu_mem,setup_slack_ns,0.035588
esu_mem,synth_cells,10924
esu_mem,timed_endpoints,17346
esu_mem,wire_length_um,445155
esu_mem_1200,bench_gather_latency_max,6
esu_mem_1200,bench_gather_latency_min,6
esu_mem_1200,cell_area_um2,2788.44
esu_mem_1200,core_area_um2,44706.2
esu_mem_1200,die_area_um2,45722.9
esu_mem_1200,excepted_endpoints,0
esu_mem_1200,exceptions,2
esu_mem_1200,gather_latency_spread,0
esu_mem_1200,hold_slack_ns,0.014621
esu_mem_1200,period_ns,0.8333
esu_mem_1200,power_mw,64.1689
esu_mem_1200,setup_slack_ns,0.040882
esu_mem_1200,synth_cells,10924
esu_mem_1200,timed_endpoints,17346
esu_mem_1200,wire_length_um,448616
esu_top,bench_cycles,40696
esu_top,bench_dest_latency_slack,5
esu_top,bench_edges_per_cycle,1.629
esu_top,bench_edges_per_cycle_low_degree,1.507
esu_top,cell_area_um2,2849.12
esu_top,core_area_um2,85014.2
esu_top,die_area_um2,86400
esu_top,excepted_endpoints,392
esu_top,exceptions,28
esu_top,hold_slack_ns,0.016663
esu_top,max_delays_ns,18.875
esu_top,period_ns,0.9375
esu_top,power_mw,98.6636
esu_top,setup_slack_ns,0.012354
esu_top,synth_cells,11044
esu_top,timed_endpoints,15550
esu_top,wire_length_um,347298
esu_top_1200,bench_cycles,40696
esu_top_1200,bench_dest_latency_slack,5
esu_top_1200,bench_edges_per_cycle,1.629
esu_top_1200,bench_edges_per_cycle_low_degree,1.507
esu_top_1200,cell_area_um2,2889.65
esu_top_1200,core_area_um2,85014.2
esu_top_1200,die_area_um2,86400
esu_top_1200,excepted_endpoints,396
esu_top_1200,exceptions,28
esu_top_1200,hold_slack_ns,0.009909
esu_top_1200,max_delays_ns,18.6666
esu_top_1200,period_ns,0.8333
esu_top_1200,power_mw,112.225
esu_top_1200,setup_slack_ns,0.013516
esu_top_1200,synth_cells,10870
esu_top_1200,timed_endpoints,15552
esu_top_1200,wire_length_um,336079
esu_top_eco,bench_cycles,40696
esu_top_eco,bench_dest_latency_slack,5
esu_top_eco,bench_edges_per_cycle,1.629
esu_top_eco,bench_edges_per_cycle_low_degree,1.507
esu_top_eco,cell_area_um2,2849.12
esu_top_eco,core_area_um2,85014.2
esu_top_eco,die_area_um2,86400
esu_top_eco,excepted_endpoints,396
esu_top_eco,exceptions,28
esu_top_eco,hold_slack_ns,0.016663
esu_top_eco,max_delays_ns,18.875
esu_top_eco,period_ns,0.9375
esu_top_eco,power_mw,98.6684
esu_top_eco,setup_slack_ns,0.010452
esu_top_eco,synth_cells,11002
esu_top_eco,timed_endpoints,15558
esu_top_eco,wire_length_um,348742
