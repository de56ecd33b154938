name,figure,value
lc_slice,bench_cycles,36099
lc_slice,bench_latency_cycles,8
lc_slice,bench_samples_per_kcycle,1000
lc_slice,bench_workload_from_ns,23728
lc_slice,bench_workload_to_ns,33969
lc_slice,cell_area_um2,2062.38
lc_slice,core_area_um2,5354.24
lc_slice,die_area_um2,5640.71
lc_slice,excepted_endpoints,0
lc_slice,exceptions,1
lc_slice,hold_slack_ns,0.008548
lc_slice,period_ns,0.941176
lc_slice,power_mw,19.9378
lc_slice,setup_slack_ns,0.030632
lc_slice,synth_cells,12161
lc_slice,timed_endpoints,11627
lc_slice,wire_length_um,66406
lc_slice-eco,bench_cycles,36099
lc_slice-eco,bench_latency_cycles,8
lc_slice-eco,bench_samples_per_kcycle,1000
lc_slice-eco,bench_workload_from_ns,23728
lc_slice-eco,bench_workload_to_ns,33969
lc_slice-eco,cell_area_um2,2061.99
lc_slice-eco,core_area_um2,5354.24
lc_slice-eco,die_area_um2,5640.71
lc_slice-eco,excepted_endpoints,0
lc_slice-eco,exceptions,1
lc_slice-eco,hold_slack_ns,0.009251
lc_slice-eco,period_ns,0.941176
lc_slice-eco,power_mw,19.9745
lc_slice-eco,setup_slack_ns,0.049631
lc_slice-eco,synth_cells,12198
lc_slice-eco,timed_endpoints,11627
lc_slice-eco,wire_length_um,67323
lc_slice-g1125,bench_cycles,36432
lc_slice-g1125,bench_latency_cycles,8
lc_slice-g1125,bench_samples_per_kcycle,1000
lc_slice-g1125,bench_workload_from_ns,22678
lc_slice-g1125,bench_workload_to_ns,32388
lc_slice-g1125,cell_area_um2,2106.9
lc_slice-g1125,core_area_um2,5354.24
lc_slice-g1125,die_area_um2,5640.71
lc_slice-g1125,excepted_endpoints,0
lc_slice-g1125,exceptions,1
lc_slice-g1125,hold_slack_ns,0.008713
lc_slice-g1125,period_ns,0.888888
lc_slice-g1125,power_mw,20.8346
lc_slice-g1125,setup_slack_ns,0.026519
lc_slice-g1125,synth_cells,12468
lc_slice-g1125,timed_endpoints,11627
lc_slice-g1125,wire_length_um,66914.1
lc_slice-sp,bench_cycles,36099
lc_slice-sp,bench_latency_cycles,8
lc_slice-sp,bench_samples_per_kcycle,1000
lc_slice-sp,bench_workload_from_ns,23728
lc_slice-sp,bench_workload_to_ns,33969
lc_slice-sp,cell_area_um2,2094.99
lc_slice-sp,core_area_um2,5354.24
lc_slice-sp,die_area_um2,5640.71
lc_slice-sp,excepted_endpoints,0
lc_slice-sp,exceptions,1
lc_slice-sp,hold_slack_ns,0.007573
lc_slice-sp,period_ns,0.941176
lc_slice-sp,power_mw,19.9652
lc_slice-sp,setup_slack_ns,0.037172
lc_slice-sp,synth_cells,12161
lc_slice-sp,timed_endpoints,11639
lc_slice-sp,wire_length_um,66846.3
lc_top,bench_cycles,36099
lc_top,bench_latency_cycles,8
lc_top,bench_samples_per_kcycle,1000
lc_top,bench_workload_from_ns,23728
lc_top,bench_workload_to_ns,33969
lc_top,cell_area_um2,4537.59
lc_top,core_area_um2,38967.1
lc_top,die_area_um2,40519.8
lc_top,excepted_endpoints,352
lc_top,exceptions,13
lc_top,hold_slack_ns,0.008452
lc_top,max_delays_ns,0.9
lc_top,period_ns,0.941176
lc_top,power_mw,111.233
lc_top,setup_slack_ns,0.029987
lc_top,synth_cells,20228
lc_top,timed_endpoints,28800
lc_top,wire_length_um,357655
lc_top-eco,bench_cycles,36099
lc_top-eco,bench_latency_cycles,8
lc_top-eco,bench_samples_per_kcycle,1000
lc_top-eco,bench_workload_from_ns,23728
lc_top-eco,bench_workload_to_ns,33969
lc_top-eco,cell_area_um2,4467.46
lc_top-eco,core_area_um2,38967.1
lc_top-eco,die_area_um2,40519.8
lc_top-eco,excepted_endpoints,352
lc_top-eco,exceptions,13
lc_top-eco,hold_slack_ns,0.003311
lc_top-eco,max_delays_ns,0.9
lc_top-eco,period_ns,0.941176
lc_top-eco,power_mw,111.082
lc_top-eco,setup_slack_ns,0.031193
lc_top-eco,synth_cells,20228
lc_top-eco,timed_endpoints,28800
lc_top-eco,wire_length_um,356775
lc_top-eco1,bench_cycles,36099
lc_top-eco1,bench_latency_cycles,8
lc_top-eco1,bench_samples_per_kcycle,1000
lc_top-eco1,bench_workload_from_ns,23728
lc_top-eco1,bench_workload_to_ns,33969
lc_top-eco1,cell_area_um2,4544.1
lc_top-eco1,core_area_um2,38967.1
lc_top-eco1,die_area_um2,40519.8
lc_top-eco1,excepted_endpoints,352
lc_top-eco1,exceptions,13
lc_top-eco1,hold_slack_ns,0.008452
lc_top-eco1,max_delays_ns,0.9
lc_top-eco1,period_ns,0.941176
lc_top-eco1,power_mw,111.237
lc_top-eco1,setup_slack_ns,0.029987
lc_top-eco1,synth_cells,20118
lc_top-eco1,timed_endpoints,28800
lc_top-eco1,wire_length_um,359093
lc_top-eco2,bench_cycles,36099
lc_top-eco2,bench_latency_cycles,8
lc_top-eco2,bench_samples_per_kcycle,1000
lc_top-eco2,bench_workload_from_ns,23728
lc_top-eco2,bench_workload_to_ns,33969
lc_top-eco2,cell_area_um2,4522.95
lc_top-eco2,core_area_um2,38967.1
lc_top-eco2,die_area_um2,40519.8
lc_top-eco2,excepted_endpoints,352
lc_top-eco2,exceptions,13
lc_top-eco2,hold_slack_ns,0.007661
lc_top-eco2,max_delays_ns,0.9
lc_top-eco2,period_ns,0.941176
lc_top-eco2,power_mw,110.56
lc_top-eco2,setup_slack_ns,0.028576
lc_top-eco2,synth_cells,20169
lc_top-eco2,timed_endpoints,28860
lc_top-eco2,wire_length_um,360523
lc_top-g1125,bench_cycles,36432
lc_top-g1125,bench_latency_cycles,8
lc_top-g1125,bench_samples_per_kcycle,1000
lc_top-g1125,bench_workload_from_ns,22678
lc_top-g1125,bench_workload_to_ns,32388
lc_top-g1125,cell_area_um2,4551.18
lc_top-g1125,core_area_um2,38967.1
lc_top-g1125,die_area_um2,40519.8
lc_top-g1125,excepted_endpoints,352
lc_top-g1125,exceptions,13
lc_top-g1125,hold_slack_ns,0.008967
lc_top-g1125,max_delays_ns,0.85
lc_top-g1125,period_ns,0.888888
lc_top-g1125,power_mw,115.521
lc_top-g1125,setup_slack_ns,0.048832
lc_top-g1125,synth_cells,20237
lc_top-g1125,timed_endpoints,28800
lc_top-g1125,wire_length_um,361312
lc_top-sp,bench_cycles,36099
lc_top-sp,bench_latency_cycles,8
lc_top-sp,bench_samples_per_kcycle,1000
lc_top-sp,bench_workload_from_ns,23728
lc_top-sp,bench_workload_to_ns,33969
lc_top-sp,cell_area_um2,4522.95
lc_top-sp,core_area_um2,38967.1
lc_top-sp,die_area_um2,40519.8
lc_top-sp,excepted_endpoints,352
lc_top-sp,exceptions,13
lc_top-sp,hold_slack_ns,0.007661
lc_top-sp,max_delays_ns,0.9
lc_top-sp,period_ns,0.941176
lc_top-sp,power_mw,110.558
lc_top-sp,setup_slack_ns,0.028576
lc_top-sp,synth_cells,20175
lc_top-sp,timed_endpoints,28860
lc_top-sp,wire_length_um,359903
