name,figure,value
rfi_partition,bench_cycles,49186
rfi_partition,bench_latency_cycles,13
rfi_partition,bench_sample_interval_cycles,4
rfi_partition,bench_stream_end_ns,386968
rfi_partition,bench_stream_start_ns,1153
rfi_partition,bench_weight_update_cycles,326
rfi_partition,cell_area_um2,696038
rfi_partition,core_area_um2,1.3242e+06
rfi_partition,die_area_um2,1.34708e+06
rfi_partition,excepted_endpoints,0
rfi_partition,exceptions,2
rfi_partition,hold_slack_ns,0.098191
rfi_partition,period_ns,7.843
rfi_partition,power_mw,38.464
rfi_partition,setup_slack_ns,0.700243
rfi_partition,synth_cells,31361
rfi_partition,timed_endpoints,33298
rfi_partition,wire_length_um,2.11273e+06
rfi_partition_l2,bench_cycles,98338
rfi_partition_l2,bench_latency_cycles,17
rfi_partition_l2,bench_sample_interval_cycles,8
rfi_partition_l2,bench_stream_end_ns,772516
rfi_partition_l2,bench_stream_start_ns,1153
rfi_partition_l2,bench_weight_update_cycles,326
rfi_partition_l2,cell_area_um2,614521
rfi_partition_l2,core_area_um2,1.21212e+06
rfi_partition_l2,die_area_um2,1.23399e+06
rfi_partition_l2,excepted_endpoints,0
rfi_partition_l2,exceptions,2
rfi_partition_l2,hold_slack_ns,0.04976
rfi_partition_l2,period_ns,7.843
rfi_partition_l2,power_mw,28.196
rfi_partition_l2,setup_slack_ns,0.400925
rfi_partition_l2,synth_cells,25135
rfi_partition_l2,timed_endpoints,31510
rfi_partition_l2,wire_length_um,1.79817e+06
vsetin_rfi,bench_cycles,49186
vsetin_rfi,bench_latency_cycles,13
vsetin_rfi,bench_sample_interval_cycles,4
vsetin_rfi,bench_stream_end_ns,386968
vsetin_rfi,bench_stream_start_ns,1153
vsetin_rfi,bench_weight_update_cycles,326
vsetin_rfi,cell_area_um2,634314
vsetin_rfi,core_area_um2,6.96643e+06
vsetin_rfi,die_area_um2,6.99294e+06
vsetin_rfi,excepted_endpoints,1036
vsetin_rfi,exceptions,13
vsetin_rfi,hold_slack_ns,0.056721
vsetin_rfi,max_delays_ns,13
vsetin_rfi,period_ns,7.843
vsetin_rfi,power_mw,185.917
vsetin_rfi,setup_slack_ns,0.755707
vsetin_rfi,synth_cells,25836
vsetin_rfi,timed_endpoints,24733
vsetin_rfi,wire_length_um,2.66776e+06
vsetin_rfi_l2,bench_cycles,98338
vsetin_rfi_l2,bench_latency_cycles,17
vsetin_rfi_l2,bench_sample_interval_cycles,8
vsetin_rfi_l2,bench_stream_end_ns,772516
vsetin_rfi_l2,bench_stream_start_ns,1153
vsetin_rfi_l2,bench_weight_update_cycles,326
vsetin_rfi_l2,cell_area_um2,621833
vsetin_rfi_l2,core_area_um2,6.44856e+06
vsetin_rfi_l2,die_area_um2,6.47401e+06
vsetin_rfi_l2,excepted_endpoints,1032
vsetin_rfi_l2,exceptions,13
vsetin_rfi_l2,hold_slack_ns,0.066933
vsetin_rfi_l2,max_delays_ns,13
vsetin_rfi_l2,period_ns,7.843
vsetin_rfi_l2,power_mw,138.731
vsetin_rfi_l2,setup_slack_ns,0.751546
vsetin_rfi_l2,synth_cells,25686
vsetin_rfi_l2,timed_endpoints,24756
vsetin_rfi_l2,wire_length_um,2.64301e+06
