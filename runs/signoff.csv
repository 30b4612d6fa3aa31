name,figure,value
mre_lane,bench_copy_rate_dr2_four_pct,100
mre_lane,bench_copy_rate_dr2_two_pct,100
mre_lane,bench_copy_rate_pct,100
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
