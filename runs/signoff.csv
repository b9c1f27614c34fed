name,figure,value
txeq_lane,bench_latency_cycles,9
txeq_lane,bench_latency_spread_cycles,0
txeq_lane,bench_samples_per_cycle,1
txeq_lane,bench_update_cycles,6136
txeq_lane,cell_area_um2,4535.08
txeq_lane,core_area_um2,11022.5
txeq_lane,die_area_um2,11482
txeq_lane,excepted_endpoints,0
txeq_lane,exceptions,2
txeq_lane,hold_slack_ns,0.00661
txeq_lane,period_ns,1.01725
txeq_lane,power_mw,28.5771
txeq_lane,setup_slack_ns,0.127641
txeq_lane,synth_cells,31038
txeq_lane,timed_endpoints,17194
txeq_lane,wire_length_um,146748
txeq_lane_revb,bench_latency_cycles,9
txeq_lane_revb,bench_latency_spread_cycles,0
txeq_lane_revb,bench_samples_per_cycle,1
txeq_lane_revb,bench_update_cycles,6136
txeq_lane_revb,cell_area_um2,4527.67
txeq_lane_revb,core_area_um2,11022.5
txeq_lane_revb,die_area_um2,11482
txeq_lane_revb,excepted_endpoints,0
txeq_lane_revb,exceptions,2
txeq_lane_revb,hold_slack_ns,0.006515
txeq_lane_revb,period_ns,0.986426
txeq_lane_revb,power_mw,29.1239
txeq_lane_revb,setup_slack_ns,0.016773
txeq_lane_revb,synth_cells,31038
txeq_lane_revb,timed_endpoints,17194
txeq_lane_revb,touched_pct,0.675655
txeq_lane_revb,wire_length_um,146662
txeq_top,bench_latency_cycles,9
txeq_top,bench_latency_spread_cycles,0
txeq_top,bench_samples_per_cycle,1
txeq_top,bench_update_cycles,6136
txeq_top,cell_area_um2,6043.98
txeq_top,core_area_um2,94716.3
txeq_top,die_area_um2,96132.4
txeq_top,excepted_endpoints,336
txeq_top,exceptions,14
txeq_top,hold_slack_ns,0.005986
txeq_top,max_delays_ns,1.01725
txeq_top,period_ns,1.01725
txeq_top,power_mw,138.379
txeq_top,setup_slack_ns,0.008796
txeq_top,synth_cells,41962
txeq_top,timed_endpoints,21268
txeq_top,wire_length_um,385948
txeq_top_revb,bench_latency_cycles,9
txeq_top_revb,bench_latency_spread_cycles,0
txeq_top_revb,bench_samples_per_cycle,1
txeq_top_revb,bench_update_cycles,6136
txeq_top_revb,cell_area_um2,6042.46
txeq_top_revb,core_area_um2,94716.3
txeq_top_revb,die_area_um2,96132.4
txeq_top_revb,excepted_endpoints,336
txeq_top_revb,exceptions,14
txeq_top_revb,hold_slack_ns,0.005977
txeq_top_revb,max_delays_ns,0.986426
txeq_top_revb,period_ns,0.986426
txeq_top_revb,power_mw,141.172
txeq_top_revb,setup_slack_ns,0.012069
txeq_top_revb,synth_cells,41962
txeq_top_revb,timed_endpoints,21268
txeq_top_revb,touched_pct,0.124557
txeq_top_revb,wire_length_um,385859
