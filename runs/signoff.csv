name,figure,value
laholm_tpg,bench_cycles_per_frame,3
laholm_tpg,bench_latency_cycles,14
laholm_tpg,bench_workload_end_ns,233746
laholm_tpg,bench_workload_start_ns,173871
laholm_tpg,cell_area_um2,271412
laholm_tpg,core_area_um2,5.75928e+06
laholm_tpg,die_area_um2,5.78404e+06
laholm_tpg,excepted_endpoints,11120
laholm_tpg,exceptions,20
laholm_tpg,hold_slack_ns,0.117349
laholm_tpg,max_delays_ns,72.475
laholm_tpg,period_ns,8.3167
laholm_tpg,power_mw,112.02
laholm_tpg,setup_slack_ns,1.43575
laholm_tpg,synth_cells,10369
laholm_tpg,timed_endpoints,15881
laholm_tpg,wire_length_um,988004
laholm_tpg_1_3_1,bench_cycles_per_frame,3
laholm_tpg_1_3_1,bench_latency_cycles,14
laholm_tpg_1_3_1,bench_workload_end_ns,233746
laholm_tpg_1_3_1,bench_workload_start_ns,173871
laholm_tpg_1_3_1,cell_area_um2,265028
laholm_tpg_1_3_1,core_area_um2,5.75928e+06
laholm_tpg_1_3_1,die_area_um2,5.78404e+06
laholm_tpg_1_3_1,excepted_endpoints,4368
laholm_tpg_1_3_1,exceptions,20
laholm_tpg_1_3_1,hold_slack_ns,0.062606
laholm_tpg_1_3_1,max_delays_ns,72.475
laholm_tpg_1_3_1,period_ns,8.3167
laholm_tpg_1_3_1,power_mw,112.885
laholm_tpg_1_3_1,setup_slack_ns,1.3503
laholm_tpg_1_3_1,synth_cells,10398
laholm_tpg_1_3_1,timed_endpoints,13603
laholm_tpg_1_3_1,wire_length_um,953786
laholm_tpg_eco,bench_cycles_per_frame,3
laholm_tpg_eco,bench_latency_cycles,14
laholm_tpg_eco,bench_workload_end_ns,233746
laholm_tpg_eco,bench_workload_start_ns,173871
laholm_tpg_eco,cell_area_um2,264396
laholm_tpg_eco,core_area_um2,5.75928e+06
laholm_tpg_eco,die_area_um2,5.78404e+06
laholm_tpg_eco,excepted_endpoints,4362
laholm_tpg_eco,exceptions,20
laholm_tpg_eco,hold_slack_ns,0.068478
laholm_tpg_eco,max_delays_ns,72.475
laholm_tpg_eco,period_ns,8.3167
laholm_tpg_eco,power_mw,156.958
laholm_tpg_eco,setup_slack_ns,1.26411
laholm_tpg_eco,synth_cells,10328
laholm_tpg_eco,timed_endpoints,13585
laholm_tpg_eco,wire_length_um,953226
laholm_tpg_metal_trial,bench_cycles_per_frame,3
laholm_tpg_metal_trial,bench_latency_cycles,14
laholm_tpg_metal_trial,bench_workload_end_ns,233746
laholm_tpg_metal_trial,bench_workload_start_ns,173871
laholm_tpg_metal_trial,cell_area_um2,271412
laholm_tpg_metal_trial,core_area_um2,5.75928e+06
laholm_tpg_metal_trial,die_area_um2,5.78404e+06
laholm_tpg_metal_trial,excepted_endpoints,11120
laholm_tpg_metal_trial,exceptions,20
laholm_tpg_metal_trial,hold_slack_ns,0.11735
laholm_tpg_metal_trial,max_delays_ns,72.475
laholm_tpg_metal_trial,period_ns,8.3167
laholm_tpg_metal_trial,power_mw,112.021
laholm_tpg_metal_trial,setup_slack_ns,1.43575
laholm_tpg_metal_trial,synth_cells,10369
laholm_tpg_metal_trial,timed_endpoints,15881
laholm_tpg_metal_trial,wire_length_um,988136
tpg_partition,bench_cycles_per_frame,3
tpg_partition,bench_latency_cycles,14
tpg_partition,bench_workload_end_ns,233746
tpg_partition,bench_workload_start_ns,173871
tpg_partition,cell_area_um2,369599
tpg_partition,core_area_um2,766344
tpg_partition,die_area_um2,778770
tpg_partition,excepted_endpoints,0
tpg_partition,exceptions,3
tpg_partition,hold_slack_ns,0.117651
tpg_partition,period_ns,8.3167
tpg_partition,power_mw,23.5926
tpg_partition,setup_slack_ns,1.17841
tpg_partition,synth_cells,19201
tpg_partition,timed_endpoints,18378
tpg_partition,wire_length_um,1.02585e+06
tpg_partition_1_3_1,bench_cycles_per_frame,3
tpg_partition_1_3_1,bench_latency_cycles,14
tpg_partition_1_3_1,bench_workload_end_ns,233746
tpg_partition_1_3_1,bench_workload_start_ns,173871
tpg_partition_1_3_1,cell_area_um2,374037
tpg_partition_1_3_1,core_area_um2,766344
tpg_partition_1_3_1,die_area_um2,778770
tpg_partition_1_3_1,excepted_endpoints,0
tpg_partition_1_3_1,exceptions,2
tpg_partition_1_3_1,hold_slack_ns,0.106966
tpg_partition_1_3_1,period_ns,8.3167
tpg_partition_1_3_1,power_mw,23.9013
tpg_partition_1_3_1,setup_slack_ns,1.01552
tpg_partition_1_3_1,synth_cells,19413
tpg_partition_1_3_1,timed_endpoints,15956
tpg_partition_1_3_1,wire_length_um,1.03101e+06
tpg_partition_metal_trial,bench_cycles_per_frame,3
tpg_partition_metal_trial,bench_latency_cycles,14
tpg_partition_metal_trial,bench_workload_end_ns,233746
tpg_partition_metal_trial,bench_workload_start_ns,173871
tpg_partition_metal_trial,cell_area_um2,369599
tpg_partition_metal_trial,core_area_um2,766344
tpg_partition_metal_trial,die_area_um2,778770
tpg_partition_metal_trial,excepted_endpoints,0
tpg_partition_metal_trial,exceptions,3
tpg_partition_metal_trial,hold_slack_ns,0.117687
tpg_partition_metal_trial,period_ns,8.3167
tpg_partition_metal_trial,power_mw,23.593
tpg_partition_metal_trial,setup_slack_ns,1.17841
tpg_partition_metal_trial,synth_cells,19201
tpg_partition_metal_trial,timed_endpoints,18378
tpg_partition_metal_trial,wire_length_um,1.02603e+06
