name,figure,value
mre_head,bench_copy_rate_dr2_alone_lane0_pct,100
mre_head,bench_copy_rate_dr2_alone_lane1_pct,100
mre_head,bench_copy_rate_dr2_alone_lane2_pct,100
mre_head,bench_copy_rate_dr2_alone_lane3_pct,100
mre_head,bench_copy_rate_dr2_alone_pct,100
mre_head,bench_copy_rate_dr2_four_lane0_pct,100
mre_head,bench_copy_rate_dr2_four_lane1_pct,100
mre_head,bench_copy_rate_dr2_four_lane2_pct,100
mre_head,bench_copy_rate_dr2_four_lane3_pct,100
mre_head,bench_copy_rate_dr2_four_pct,100
mre_head,bench_copy_rate_dr2_two_lane0_pct,100
mre_head,bench_copy_rate_dr2_two_lane1_pct,100
mre_head,bench_copy_rate_dr2_two_pct,100
mre_head,bench_copy_rate_lane0_pct,100
mre_head,bench_copy_rate_lane1_pct,100
mre_head,bench_copy_rate_lane2_pct,100
mre_head,bench_copy_rate_lane3_pct,100
mre_head,bench_copy_rate_pct,100
mre_head,bench_copy_rate_random_lane0_pct,100
mre_head,bench_copy_rate_random_lane1_pct,100
mre_head,bench_copy_rate_random_lane2_pct,100
mre_head,bench_copy_rate_random_lane3_pct,100
mre_head,bench_copy_rate_random_pct,100
mre_head,bench_cycles,13201
mre_head,bench_first_copy_cycles,12
mre_head,bench_intake_rate_dr2_four_pct,100
mre_head,bench_intake_rate_dr2_two_pct,100
mre_head,bench_intake_rate_dr3_pct,100
mre_head,bench_intake_rate_pct,100
mre_head,bench_workload_from_ns,9608
mre_head,bench_workload_to_ns,12533
mre_head,cell_area_um2,1070.87
mre_head,core_area_um2,4482.48
mre_head,die_area_um2,4928.04
mre_head,excepted_endpoints,0
mre_head,exceptions,2
mre_head,hold_slack_ns,0.009095
mre_head,period_ns,0.975
mre_head,power_mw,25.1198
mre_head,setup_slack_ns,0.004721
mre_head,synth_cells,3573
mre_head,timed_endpoints,8176
mre_head,wire_length_um,60728.7
mre_head_940,bench_copy_rate_dr2_alone_lane0_pct,100
mre_head_940,bench_copy_rate_dr2_alone_lane1_pct,100
mre_head_940,bench_copy_rate_dr2_alone_lane2_pct,100
mre_head_940,bench_copy_rate_dr2_alone_lane3_pct,100
mre_head_940,bench_copy_rate_dr2_alone_pct,100
mre_head_940,bench_copy_rate_dr2_four_lane0_pct,100
mre_head_940,bench_copy_rate_dr2_four_lane1_pct,100
mre_head_940,bench_copy_rate_dr2_four_lane2_pct,100
mre_head_940,bench_copy_rate_dr2_four_lane3_pct,100
mre_head_940,bench_copy_rate_dr2_four_pct,100
mre_head_940,bench_copy_rate_dr2_two_lane0_pct,100
mre_head_940,bench_copy_rate_dr2_two_lane1_pct,100
mre_head_940,bench_copy_rate_dr2_two_pct,100
mre_head_940,bench_copy_rate_lane0_pct,100
mre_head_940,bench_copy_rate_lane1_pct,100
mre_head_940,bench_copy_rate_lane2_pct,100
mre_head_940,bench_copy_rate_lane3_pct,100
mre_head_940,bench_copy_rate_pct,100
mre_head_940,bench_copy_rate_random_lane0_pct,100
mre_head_940,bench_copy_rate_random_lane1_pct,100
mre_head_940,bench_copy_rate_random_lane2_pct,100
mre_head_940,bench_copy_rate_random_lane3_pct,100
mre_head_940,bench_copy_rate_random_pct,100
mre_head_940,bench_cycles,13201
mre_head_940,bench_first_copy_cycles,12
mre_head_940,bench_intake_rate_dr2_four_pct,100
mre_head_940,bench_intake_rate_dr2_two_pct,100
mre_head_940,bench_intake_rate_dr3_pct,100
mre_head_940,bench_intake_rate_pct,100
mre_head_940,bench_workload_from_ns,9608
mre_head_940,bench_workload_to_ns,12533
mre_head_940,cell_area_um2,1070.87
mre_head_940,core_area_um2,4482.48
mre_head_940,die_area_um2,4928.04
mre_head_940,excepted_endpoints,0
mre_head_940,exceptions,2
mre_head_940,hold_slack_ns,0.008264
mre_head_940,period_ns,0.94
mre_head_940,power_mw,25.5894
mre_head_940,setup_slack_ns,0.007669
mre_head_940,synth_cells,3573
mre_head_940,timed_endpoints,8176
mre_head_940,wire_length_um,60728.7
mre_head_940b,bench_copy_rate_dr2_alone_lane0_pct,100
mre_head_940b,bench_copy_rate_dr2_alone_lane1_pct,100
mre_head_940b,bench_copy_rate_dr2_alone_lane2_pct,100
mre_head_940b,bench_copy_rate_dr2_alone_lane3_pct,100
mre_head_940b,bench_copy_rate_dr2_alone_pct,100
mre_head_940b,bench_copy_rate_dr2_four_lane0_pct,100
mre_head_940b,bench_copy_rate_dr2_four_lane1_pct,100
mre_head_940b,bench_copy_rate_dr2_four_lane2_pct,100
mre_head_940b,bench_copy_rate_dr2_four_lane3_pct,100
mre_head_940b,bench_copy_rate_dr2_four_pct,100
mre_head_940b,bench_copy_rate_dr2_two_lane0_pct,100
mre_head_940b,bench_copy_rate_dr2_two_lane1_pct,100
mre_head_940b,bench_copy_rate_dr2_two_pct,100
mre_head_940b,bench_copy_rate_lane0_pct,100
mre_head_940b,bench_copy_rate_lane1_pct,100
mre_head_940b,bench_copy_rate_lane2_pct,100
mre_head_940b,bench_copy_rate_lane3_pct,100
mre_head_940b,bench_copy_rate_pct,100
mre_head_940b,bench_copy_rate_pruning_alone_lane1_pct,100
mre_head_940b,bench_copy_rate_pruning_alone_pct,100
mre_head_940b,bench_copy_rate_pruning_lane0_pct,100
mre_head_940b,bench_copy_rate_pruning_lane1_pct,100
mre_head_940b,bench_copy_rate_pruning_lane2_pct,100
mre_head_940b,bench_copy_rate_pruning_lane3_pct,100
mre_head_940b,bench_copy_rate_pruning_pct,100
mre_head_940b,bench_copy_rate_random_lane0_pct,100
mre_head_940b,bench_copy_rate_random_lane1_pct,100
mre_head_940b,bench_copy_rate_random_lane2_pct,100
mre_head_940b,bench_copy_rate_random_lane3_pct,100
mre_head_940b,bench_copy_rate_random_pct,100
mre_head_940b,bench_cycles,13201
mre_head_940b,bench_first_copy_cycles,12
mre_head_940b,bench_intake_rate_dr2_four_pct,100
mre_head_940b,bench_intake_rate_dr2_two_pct,100
mre_head_940b,bench_intake_rate_dr3_pct,100
mre_head_940b,bench_intake_rate_pct,100
mre_head_940b,bench_intake_rate_pruning_pct,100
mre_head_940b,bench_pruned_slots,256
mre_head_940b,bench_workload_from_ns,9608
mre_head_940b,bench_workload_to_ns,12533
mre_head_940b,cell_area_um2,1084.49
mre_head_940b,core_area_um2,4482.48
mre_head_940b,die_area_um2,4928.04
mre_head_940b,excepted_endpoints,0
mre_head_940b,exceptions,2
mre_head_940b,hold_slack_ns,0.002323
mre_head_940b,period_ns,0.94
mre_head_940b,power_mw,25.6233
mre_head_940b,setup_slack_ns,0.031911
mre_head_940b,synth_cells,3597
mre_head_940b,timed_endpoints,8200
mre_head_940b,wire_length_um,56166.9
mre_head_940p,bench_copy_rate_dr2_alone_lane0_pct,100
mre_head_940p,bench_copy_rate_dr2_alone_lane1_pct,100
mre_head_940p,bench_copy_rate_dr2_alone_lane2_pct,100
mre_head_940p,bench_copy_rate_dr2_alone_lane3_pct,100
mre_head_940p,bench_copy_rate_dr2_alone_pct,100
mre_head_940p,bench_copy_rate_dr2_four_lane0_pct,100
mre_head_940p,bench_copy_rate_dr2_four_lane1_pct,100
mre_head_940p,bench_copy_rate_dr2_four_lane2_pct,100
mre_head_940p,bench_copy_rate_dr2_four_lane3_pct,100
mre_head_940p,bench_copy_rate_dr2_four_pct,100
mre_head_940p,bench_copy_rate_dr2_two_lane0_pct,100
mre_head_940p,bench_copy_rate_dr2_two_lane1_pct,100
mre_head_940p,bench_copy_rate_dr2_two_pct,100
mre_head_940p,bench_copy_rate_lane0_pct,100
mre_head_940p,bench_copy_rate_lane1_pct,100
mre_head_940p,bench_copy_rate_lane2_pct,100
mre_head_940p,bench_copy_rate_lane3_pct,100
mre_head_940p,bench_copy_rate_pct,100
mre_head_940p,bench_copy_rate_pruning_alone_lane1_pct,100
mre_head_940p,bench_copy_rate_pruning_alone_pct,100
mre_head_940p,bench_copy_rate_pruning_lane0_pct,100
mre_head_940p,bench_copy_rate_pruning_lane1_pct,100
mre_head_940p,bench_copy_rate_pruning_lane2_pct,100
mre_head_940p,bench_copy_rate_pruning_lane3_pct,100
mre_head_940p,bench_copy_rate_pruning_pct,100
mre_head_940p,bench_copy_rate_random_lane0_pct,100
mre_head_940p,bench_copy_rate_random_lane1_pct,100
mre_head_940p,bench_copy_rate_random_lane2_pct,100
mre_head_940p,bench_copy_rate_random_lane3_pct,100
mre_head_940p,bench_copy_rate_random_pct,100
mre_head_940p,bench_cycles,13201
mre_head_940p,bench_first_copy_cycles,12
mre_head_940p,bench_intake_rate_dr2_four_pct,100
mre_head_940p,bench_intake_rate_dr2_two_pct,100
mre_head_940p,bench_intake_rate_dr3_pct,100
mre_head_940p,bench_intake_rate_pct,100
mre_head_940p,bench_intake_rate_pruning_pct,100
mre_head_940p,bench_pruned_slots,256
mre_head_940p,bench_workload_from_ns,9608
mre_head_940p,bench_workload_to_ns,12533
mre_head_940p,cell_area_um2,1070.87
mre_head_940p,core_area_um2,4482.48
mre_head_940p,die_area_um2,4928.04
mre_head_940p,excepted_endpoints,0
mre_head_940p,exceptions,2
mre_head_940p,hold_slack_ns,0.008264
mre_head_940p,period_ns,0.94
mre_head_940p,power_mw,25.5895
mre_head_940p,setup_slack_ns,0.007669
mre_head_940p,synth_cells,3573
mre_head_940p,timed_endpoints,8176
mre_head_940p,wire_length_um,60728.7
mre_lane,bench_copy_rate_dr2_alone_lane0_pct,100
mre_lane,bench_copy_rate_dr2_alone_lane1_pct,100
mre_lane,bench_copy_rate_dr2_alone_lane2_pct,100
mre_lane,bench_copy_rate_dr2_alone_lane3_pct,100
mre_lane,bench_copy_rate_dr2_alone_pct,100
mre_lane,bench_copy_rate_dr2_four_lane0_pct,100
mre_lane,bench_copy_rate_dr2_four_lane1_pct,100
mre_lane,bench_copy_rate_dr2_four_lane2_pct,100
mre_lane,bench_copy_rate_dr2_four_lane3_pct,100
mre_lane,bench_copy_rate_dr2_four_pct,100
mre_lane,bench_copy_rate_dr2_two_lane0_pct,100
mre_lane,bench_copy_rate_dr2_two_lane1_pct,100
mre_lane,bench_copy_rate_dr2_two_pct,100
mre_lane,bench_copy_rate_lane0_pct,100
mre_lane,bench_copy_rate_lane1_pct,100
mre_lane,bench_copy_rate_lane2_pct,100
mre_lane,bench_copy_rate_lane3_pct,100
mre_lane,bench_copy_rate_pct,100
mre_lane,bench_copy_rate_random_lane0_pct,100
mre_lane,bench_copy_rate_random_lane1_pct,100
mre_lane,bench_copy_rate_random_lane2_pct,100
mre_lane,bench_copy_rate_random_lane3_pct,100
mre_lane,bench_copy_rate_random_pct,100
mre_lane,bench_cycles,13201
mre_lane,bench_first_copy_cycles,12
mre_lane,bench_intake_rate_dr2_four_pct,100
mre_lane,bench_intake_rate_dr2_two_pct,100
mre_lane,bench_intake_rate_dr3_pct,100
mre_lane,bench_intake_rate_pct,100
mre_lane,bench_workload_from_ns,9608
mre_lane,bench_workload_to_ns,12533
mre_lane,cell_area_um2,3284.32
mre_lane,core_area_um2,13456.5
mre_lane,die_area_um2,14174.6
mre_lane,excepted_endpoints,0
mre_lane,exceptions,2
mre_lane,hold_slack_ns,0.003955
mre_lane,period_ns,0.975
mre_lane,power_mw,42.6024
mre_lane,setup_slack_ns,0.005498
mre_lane,synth_cells,14122
mre_lane,timed_endpoints,21312
mre_lane,wire_length_um,150511
mre_lane_940,bench_copy_rate_dr2_alone_lane0_pct,100
mre_lane_940,bench_copy_rate_dr2_alone_lane1_pct,100
mre_lane_940,bench_copy_rate_dr2_alone_lane2_pct,100
mre_lane_940,bench_copy_rate_dr2_alone_lane3_pct,100
mre_lane_940,bench_copy_rate_dr2_alone_pct,100
mre_lane_940,bench_copy_rate_dr2_four_lane0_pct,100
mre_lane_940,bench_copy_rate_dr2_four_lane1_pct,100
mre_lane_940,bench_copy_rate_dr2_four_lane2_pct,100
mre_lane_940,bench_copy_rate_dr2_four_lane3_pct,100
mre_lane_940,bench_copy_rate_dr2_four_pct,100
mre_lane_940,bench_copy_rate_dr2_two_lane0_pct,100
mre_lane_940,bench_copy_rate_dr2_two_lane1_pct,100
mre_lane_940,bench_copy_rate_dr2_two_pct,100
mre_lane_940,bench_copy_rate_lane0_pct,100
mre_lane_940,bench_copy_rate_lane1_pct,100
mre_lane_940,bench_copy_rate_lane2_pct,100
mre_lane_940,bench_copy_rate_lane3_pct,100
mre_lane_940,bench_copy_rate_pct,100
mre_lane_940,bench_copy_rate_random_lane0_pct,100
mre_lane_940,bench_copy_rate_random_lane1_pct,100
mre_lane_940,bench_copy_rate_random_lane2_pct,100
mre_lane_940,bench_copy_rate_random_lane3_pct,100
mre_lane_940,bench_copy_rate_random_pct,100
mre_lane_940,bench_cycles,13201
mre_lane_940,bench_first_copy_cycles,12
mre_lane_940,bench_intake_rate_dr2_four_pct,100
mre_lane_940,bench_intake_rate_dr2_two_pct,100
mre_lane_940,bench_intake_rate_dr3_pct,100
mre_lane_940,bench_intake_rate_pct,100
mre_lane_940,bench_workload_from_ns,9608
mre_lane_940,bench_workload_to_ns,12533
mre_lane_940,cell_area_um2,3284.35
mre_lane_940,core_area_um2,13456.5
mre_lane_940,die_area_um2,14174.6
mre_lane_940,excepted_endpoints,0
mre_lane_940,exceptions,2
mre_lane_940,hold_slack_ns,0.002627
mre_lane_940,period_ns,0.94
mre_lane_940,power_mw,43.3404
mre_lane_940,setup_slack_ns,0.001633
mre_lane_940,synth_cells,14122
mre_lane_940,timed_endpoints,21312
mre_lane_940,wire_length_um,150426
mre_lane_940b,bench_copy_rate_dr2_alone_lane0_pct,100
mre_lane_940b,bench_copy_rate_dr2_alone_lane1_pct,100
mre_lane_940b,bench_copy_rate_dr2_alone_lane2_pct,100
mre_lane_940b,bench_copy_rate_dr2_alone_lane3_pct,100
mre_lane_940b,bench_copy_rate_dr2_alone_pct,100
mre_lane_940b,bench_copy_rate_dr2_four_lane0_pct,100
mre_lane_940b,bench_copy_rate_dr2_four_lane1_pct,100
mre_lane_940b,bench_copy_rate_dr2_four_lane2_pct,100
mre_lane_940b,bench_copy_rate_dr2_four_lane3_pct,100
mre_lane_940b,bench_copy_rate_dr2_four_pct,100
mre_lane_940b,bench_copy_rate_dr2_two_lane0_pct,100
mre_lane_940b,bench_copy_rate_dr2_two_lane1_pct,100
mre_lane_940b,bench_copy_rate_dr2_two_pct,100
mre_lane_940b,bench_copy_rate_lane0_pct,100
mre_lane_940b,bench_copy_rate_lane1_pct,100
mre_lane_940b,bench_copy_rate_lane2_pct,100
mre_lane_940b,bench_copy_rate_lane3_pct,100
mre_lane_940b,bench_copy_rate_pct,100
mre_lane_940b,bench_copy_rate_pruning_alone_lane1_pct,100
mre_lane_940b,bench_copy_rate_pruning_alone_pct,100
mre_lane_940b,bench_copy_rate_pruning_lane0_pct,100
mre_lane_940b,bench_copy_rate_pruning_lane1_pct,100
mre_lane_940b,bench_copy_rate_pruning_lane2_pct,100
mre_lane_940b,bench_copy_rate_pruning_lane3_pct,100
mre_lane_940b,bench_copy_rate_pruning_pct,100
mre_lane_940b,bench_copy_rate_random_lane0_pct,100
mre_lane_940b,bench_copy_rate_random_lane1_pct,100
mre_lane_940b,bench_copy_rate_random_lane2_pct,100
mre_lane_940b,bench_copy_rate_random_lane3_pct,100
mre_lane_940b,bench_copy_rate_random_pct,100
mre_lane_940b,bench_cycles,13201
mre_lane_940b,bench_first_copy_cycles,12
mre_lane_940b,bench_intake_rate_dr2_four_pct,100
mre_lane_940b,bench_intake_rate_dr2_two_pct,100
mre_lane_940b,bench_intake_rate_dr3_pct,100
mre_lane_940b,bench_intake_rate_pct,100
mre_lane_940b,bench_intake_rate_pruning_pct,100
mre_lane_940b,bench_pruned_slots,256
mre_lane_940b,bench_workload_from_ns,9608
mre_lane_940b,bench_workload_to_ns,12533
mre_lane_940b,cell_area_um2,3395.67
mre_lane_940b,core_area_um2,13456.5
mre_lane_940b,die_area_um2,14174.6
mre_lane_940b,excepted_endpoints,0
mre_lane_940b,exceptions,2
mre_lane_940b,hold_slack_ns,0.001824
mre_lane_940b,period_ns,0.94
mre_lane_940b,power_mw,43.4631
mre_lane_940b,setup_slack_ns,0.000785
mre_lane_940b,synth_cells,14250
mre_lane_940b,timed_endpoints,21382
mre_lane_940b,wire_length_um,157094
mre_lane_940p,bench_copy_rate_dr2_alone_lane0_pct,100
mre_lane_940p,bench_copy_rate_dr2_alone_lane1_pct,100
mre_lane_940p,bench_copy_rate_dr2_alone_lane2_pct,100
mre_lane_940p,bench_copy_rate_dr2_alone_lane3_pct,100
mre_lane_940p,bench_copy_rate_dr2_alone_pct,100
mre_lane_940p,bench_copy_rate_dr2_four_lane0_pct,100
mre_lane_940p,bench_copy_rate_dr2_four_lane1_pct,100
mre_lane_940p,bench_copy_rate_dr2_four_lane2_pct,100
mre_lane_940p,bench_copy_rate_dr2_four_lane3_pct,100
mre_lane_940p,bench_copy_rate_dr2_four_pct,100
mre_lane_940p,bench_copy_rate_dr2_two_lane0_pct,100
mre_lane_940p,bench_copy_rate_dr2_two_lane1_pct,100
mre_lane_940p,bench_copy_rate_dr2_two_pct,100
mre_lane_940p,bench_copy_rate_lane0_pct,100
mre_lane_940p,bench_copy_rate_lane1_pct,100
mre_lane_940p,bench_copy_rate_lane2_pct,100
mre_lane_940p,bench_copy_rate_lane3_pct,100
mre_lane_940p,bench_copy_rate_pct,100
mre_lane_940p,bench_copy_rate_pruning_alone_lane1_pct,100
mre_lane_940p,bench_copy_rate_pruning_alone_pct,100
mre_lane_940p,bench_copy_rate_pruning_lane0_pct,100
mre_lane_940p,bench_copy_rate_pruning_lane1_pct,100
mre_lane_940p,bench_copy_rate_pruning_lane2_pct,100
mre_lane_940p,bench_copy_rate_pruning_lane3_pct,100
mre_lane_940p,bench_copy_rate_pruning_pct,100
mre_lane_940p,bench_copy_rate_random_lane0_pct,100
mre_lane_940p,bench_copy_rate_random_lane1_pct,100
mre_lane_940p,bench_copy_rate_random_lane2_pct,100
mre_lane_940p,bench_copy_rate_random_lane3_pct,100
mre_lane_940p,bench_copy_rate_random_pct,100
mre_lane_940p,bench_cycles,13201
mre_lane_940p,bench_first_copy_cycles,12
mre_lane_940p,bench_intake_rate_dr2_four_pct,100
mre_lane_940p,bench_intake_rate_dr2_two_pct,100
mre_lane_940p,bench_intake_rate_dr3_pct,100
mre_lane_940p,bench_intake_rate_pct,100
mre_lane_940p,bench_intake_rate_pruning_pct,100
mre_lane_940p,bench_pruned_slots,256
mre_lane_940p,bench_workload_from_ns,9608
mre_lane_940p,bench_workload_to_ns,12533
mre_lane_940p,cell_area_um2,3313.71
mre_lane_940p,core_area_um2,13456.5
mre_lane_940p,die_area_um2,14174.6
mre_lane_940p,excepted_endpoints,0
mre_lane_940p,exceptions,2
mre_lane_940p,hold_slack_ns,0.00253
mre_lane_940p,period_ns,0.94
mre_lane_940p,power_mw,43.4228
mre_lane_940p,setup_slack_ns,0.001877
mre_lane_940p,synth_cells,14303
mre_lane_940p,timed_endpoints,21320
mre_lane_940p,wire_length_um,159558
mre_top,bench_copy_rate_dr2_alone_lane0_pct,100
mre_top,bench_copy_rate_dr2_alone_lane1_pct,100
mre_top,bench_copy_rate_dr2_alone_lane2_pct,100
mre_top,bench_copy_rate_dr2_alone_lane3_pct,100
mre_top,bench_copy_rate_dr2_alone_pct,100
mre_top,bench_copy_rate_dr2_four_lane0_pct,100
mre_top,bench_copy_rate_dr2_four_lane1_pct,100
mre_top,bench_copy_rate_dr2_four_lane2_pct,100
mre_top,bench_copy_rate_dr2_four_lane3_pct,100
mre_top,bench_copy_rate_dr2_four_pct,100
mre_top,bench_copy_rate_dr2_two_lane0_pct,100
mre_top,bench_copy_rate_dr2_two_lane1_pct,100
mre_top,bench_copy_rate_dr2_two_pct,100
mre_top,bench_copy_rate_lane0_pct,100
mre_top,bench_copy_rate_lane1_pct,100
mre_top,bench_copy_rate_lane2_pct,100
mre_top,bench_copy_rate_lane3_pct,100
mre_top,bench_copy_rate_pct,100
mre_top,bench_copy_rate_random_lane0_pct,100
mre_top,bench_copy_rate_random_lane1_pct,100
mre_top,bench_copy_rate_random_lane2_pct,100
mre_top,bench_copy_rate_random_lane3_pct,100
mre_top,bench_copy_rate_random_pct,100
mre_top,bench_cycles,13201
mre_top,bench_first_copy_cycles,12
mre_top,bench_intake_rate_dr2_four_pct,100
mre_top,bench_intake_rate_dr2_two_pct,100
mre_top,bench_intake_rate_dr3_pct,100
mre_top,bench_intake_rate_pct,100
mre_top,bench_workload_from_ns,9608
mre_top,bench_workload_to_ns,12533
mre_top,cell_area_um2,2117.22
mre_top,core_area_um2,102951
mre_top,die_area_um2,104285
mre_top,excepted_endpoints,0
mre_top,exceptions,2
mre_top,hold_slack_ns,0.000912
mre_top,period_ns,0.975
mre_top,power_mw,199.88
mre_top,setup_slack_ns,0.0094
mre_top,synth_cells,5517
mre_top,timed_endpoints,13272
mre_top,wire_length_um,502733
mre_top_940,bench_copy_rate_dr2_alone_lane0_pct,100
mre_top_940,bench_copy_rate_dr2_alone_lane1_pct,100
mre_top_940,bench_copy_rate_dr2_alone_lane2_pct,100
mre_top_940,bench_copy_rate_dr2_alone_lane3_pct,100
mre_top_940,bench_copy_rate_dr2_alone_pct,100
mre_top_940,bench_copy_rate_dr2_four_lane0_pct,100
mre_top_940,bench_copy_rate_dr2_four_lane1_pct,100
mre_top_940,bench_copy_rate_dr2_four_lane2_pct,100
mre_top_940,bench_copy_rate_dr2_four_lane3_pct,100
mre_top_940,bench_copy_rate_dr2_four_pct,100
mre_top_940,bench_copy_rate_dr2_two_lane0_pct,100
mre_top_940,bench_copy_rate_dr2_two_lane1_pct,100
mre_top_940,bench_copy_rate_dr2_two_pct,100
mre_top_940,bench_copy_rate_lane0_pct,100
mre_top_940,bench_copy_rate_lane1_pct,100
mre_top_940,bench_copy_rate_lane2_pct,100
mre_top_940,bench_copy_rate_lane3_pct,100
mre_top_940,bench_copy_rate_pct,100
mre_top_940,bench_copy_rate_random_lane0_pct,100
mre_top_940,bench_copy_rate_random_lane1_pct,100
mre_top_940,bench_copy_rate_random_lane2_pct,100
mre_top_940,bench_copy_rate_random_lane3_pct,100
mre_top_940,bench_copy_rate_random_pct,100
mre_top_940,bench_cycles,13201
mre_top_940,bench_first_copy_cycles,12
mre_top_940,bench_intake_rate_dr2_four_pct,100
mre_top_940,bench_intake_rate_dr2_two_pct,100
mre_top_940,bench_intake_rate_dr3_pct,100
mre_top_940,bench_intake_rate_pct,100
mre_top_940,bench_workload_from_ns,9608
mre_top_940,bench_workload_to_ns,12533
mre_top_940,cell_area_um2,2117.22
mre_top_940,core_area_um2,102951
mre_top_940,die_area_um2,104285
mre_top_940,excepted_endpoints,0
mre_top_940,exceptions,2
mre_top_940,hold_slack_ns,0.000899
mre_top_940,period_ns,0.94
mre_top_940,power_mw,203.47
mre_top_940,setup_slack_ns,0.000717
mre_top_940,synth_cells,5517
mre_top_940,timed_endpoints,13272
mre_top_940,wire_length_um,502507
mre_top_940b,bench_copy_rate_dr2_alone_lane0_pct,100
mre_top_940b,bench_copy_rate_dr2_alone_lane1_pct,100
mre_top_940b,bench_copy_rate_dr2_alone_lane2_pct,100
mre_top_940b,bench_copy_rate_dr2_alone_lane3_pct,100
mre_top_940b,bench_copy_rate_dr2_alone_pct,100
mre_top_940b,bench_copy_rate_dr2_four_lane0_pct,100
mre_top_940b,bench_copy_rate_dr2_four_lane1_pct,100
mre_top_940b,bench_copy_rate_dr2_four_lane2_pct,100
mre_top_940b,bench_copy_rate_dr2_four_lane3_pct,100
mre_top_940b,bench_copy_rate_dr2_four_pct,100
mre_top_940b,bench_copy_rate_dr2_two_lane0_pct,100
mre_top_940b,bench_copy_rate_dr2_two_lane1_pct,100
mre_top_940b,bench_copy_rate_dr2_two_pct,100
mre_top_940b,bench_copy_rate_lane0_pct,100
mre_top_940b,bench_copy_rate_lane1_pct,100
mre_top_940b,bench_copy_rate_lane2_pct,100
mre_top_940b,bench_copy_rate_lane3_pct,100
mre_top_940b,bench_copy_rate_pct,100
mre_top_940b,bench_copy_rate_pruning_alone_lane1_pct,100
mre_top_940b,bench_copy_rate_pruning_alone_pct,100
mre_top_940b,bench_copy_rate_pruning_lane0_pct,100
mre_top_940b,bench_copy_rate_pruning_lane1_pct,100
mre_top_940b,bench_copy_rate_pruning_lane2_pct,100
mre_top_940b,bench_copy_rate_pruning_lane3_pct,100
mre_top_940b,bench_copy_rate_pruning_pct,100
mre_top_940b,bench_copy_rate_random_lane0_pct,100
mre_top_940b,bench_copy_rate_random_lane1_pct,100
mre_top_940b,bench_copy_rate_random_lane2_pct,100
mre_top_940b,bench_copy_rate_random_lane3_pct,100
mre_top_940b,bench_copy_rate_random_pct,100
mre_top_940b,bench_cycles,13201
mre_top_940b,bench_first_copy_cycles,12
mre_top_940b,bench_intake_rate_dr2_four_pct,100
mre_top_940b,bench_intake_rate_dr2_two_pct,100
mre_top_940b,bench_intake_rate_dr3_pct,100
mre_top_940b,bench_intake_rate_pct,100
mre_top_940b,bench_intake_rate_pruning_pct,100
mre_top_940b,bench_pruned_slots,256
mre_top_940b,bench_workload_from_ns,9608
mre_top_940b,bench_workload_to_ns,12533
mre_top_940b,cell_area_um2,1777.21
mre_top_940b,core_area_um2,102951
mre_top_940b,die_area_um2,104285
mre_top_940b,excepted_endpoints,0
mre_top_940b,exceptions,2
mre_top_940b,hold_slack_ns,0.006357
mre_top_940b,period_ns,0.94
mre_top_940b,power_mw,203.179
mre_top_940b,setup_slack_ns,0.020488
mre_top_940b,synth_cells,5566
mre_top_940b,timed_endpoints,13320
mre_top_940b,wire_length_um,298009
mre_top_940p,bench_copy_rate_dr2_alone_lane0_pct,100
mre_top_940p,bench_copy_rate_dr2_alone_lane1_pct,100
mre_top_940p,bench_copy_rate_dr2_alone_lane2_pct,100
mre_top_940p,bench_copy_rate_dr2_alone_lane3_pct,100
mre_top_940p,bench_copy_rate_dr2_alone_pct,100
mre_top_940p,bench_copy_rate_dr2_four_lane0_pct,100
mre_top_940p,bench_copy_rate_dr2_four_lane1_pct,100
mre_top_940p,bench_copy_rate_dr2_four_lane2_pct,100
mre_top_940p,bench_copy_rate_dr2_four_lane3_pct,100
mre_top_940p,bench_copy_rate_dr2_four_pct,100
mre_top_940p,bench_copy_rate_dr2_two_lane0_pct,100
mre_top_940p,bench_copy_rate_dr2_two_lane1_pct,100
mre_top_940p,bench_copy_rate_dr2_two_pct,100
mre_top_940p,bench_copy_rate_lane0_pct,100
mre_top_940p,bench_copy_rate_lane1_pct,100
mre_top_940p,bench_copy_rate_lane2_pct,100
mre_top_940p,bench_copy_rate_lane3_pct,100
mre_top_940p,bench_copy_rate_pct,100
mre_top_940p,bench_copy_rate_pruning_alone_lane1_pct,100
mre_top_940p,bench_copy_rate_pruning_alone_pct,100
mre_top_940p,bench_copy_rate_pruning_lane0_pct,100
mre_top_940p,bench_copy_rate_pruning_lane1_pct,100
mre_top_940p,bench_copy_rate_pruning_lane2_pct,100
mre_top_940p,bench_copy_rate_pruning_lane3_pct,100
mre_top_940p,bench_copy_rate_pruning_pct,100
mre_top_940p,bench_copy_rate_random_lane0_pct,100
mre_top_940p,bench_copy_rate_random_lane1_pct,100
mre_top_940p,bench_copy_rate_random_lane2_pct,100
mre_top_940p,bench_copy_rate_random_lane3_pct,100
mre_top_940p,bench_copy_rate_random_pct,100
mre_top_940p,bench_cycles,13201
mre_top_940p,bench_first_copy_cycles,12
mre_top_940p,bench_intake_rate_dr2_four_pct,100
mre_top_940p,bench_intake_rate_dr2_two_pct,100
mre_top_940p,bench_intake_rate_dr3_pct,100
mre_top_940p,bench_intake_rate_pct,100
mre_top_940p,bench_intake_rate_pruning_pct,100
mre_top_940p,bench_pruned_slots,256
mre_top_940p,bench_workload_from_ns,9608
mre_top_940p,bench_workload_to_ns,12533
mre_top_940p,cell_area_um2,2117.54
mre_top_940p,core_area_um2,102951
mre_top_940p,die_area_um2,104285
mre_top_940p,excepted_endpoints,0
mre_top_940p,exceptions,2
mre_top_940p,hold_slack_ns,0.000914
mre_top_940p,period_ns,0.94
mre_top_940p,power_mw,203.797
mre_top_940p,setup_slack_ns,0.005811
mre_top_940p,synth_cells,5527
mre_top_940p,timed_endpoints,13272
mre_top_940p,wire_length_um,502783
