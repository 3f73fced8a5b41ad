name,figure,value
rfi_partition,bench_cycles,49186
rfi_partition,bench_latency_cycles,13
rfi_partition,bench_sample_interval_cycles,4
rfi_partition,bench_stream_end_ns,386968
rfi_partition,bench_stream_start_ns,1153
rfi_partition,bench_weight_update_cycles,326
rfi_partition,cell_area_um2,699446
rfi_partition,core_area_um2,1.3242e+06
rfi_partition,die_area_um2,1.34708e+06
rfi_partition,excepted_endpoints,0
rfi_partition,exceptions,2
rfi_partition,hold_slack_ns,0.096552
rfi_partition,period_ns,7.843
rfi_partition,power_mw,38.6136
rfi_partition,setup_slack_ns,0.45656
rfi_partition,synth_cells,31384
rfi_partition,timed_endpoints,33298
rfi_partition,wire_length_um,2.13619e+06
rfi_partition-eco,bench_cycles,49186
rfi_partition-eco,bench_latency_cycles,13
rfi_partition-eco,bench_sample_interval_cycles,4
rfi_partition-eco,bench_stream_end_ns,386968
rfi_partition-eco,bench_stream_start_ns,1153
rfi_partition-eco,bench_weight_update_cycles,326
rfi_partition-eco,cell_area_um2,706573
rfi_partition-eco,core_area_um2,1.34708e+06
rfi_partition-eco,die_area_um2,1.34708e+06
rfi_partition-eco,excepted_endpoints,0
rfi_partition-eco,exceptions,2
rfi_partition-eco,hold_slack_ns,0.103703
rfi_partition-eco,period_ns,7.843
rfi_partition-eco,power_mw,41.8438
rfi_partition-eco,setup_slack_ns,0.717868
rfi_partition-eco,synth_cells,31341
rfi_partition-eco,timed_endpoints,33290
rfi_partition-eco,wire_length_um,2.09408e+06
rfi_partition_l2,bench_cycles,98338
rfi_partition_l2,bench_latency_cycles,17
rfi_partition_l2,bench_sample_interval_cycles,8
rfi_partition_l2,bench_stream_end_ns,772516
rfi_partition_l2,bench_stream_start_ns,1153
rfi_partition_l2,bench_weight_update_cycles,326
rfi_partition_l2,cell_area_um2,616627
rfi_partition_l2,core_area_um2,1.21212e+06
rfi_partition_l2,die_area_um2,1.23399e+06
rfi_partition_l2,excepted_endpoints,0
rfi_partition_l2,exceptions,2
rfi_partition_l2,hold_slack_ns,0.121543
rfi_partition_l2,period_ns,7.843
rfi_partition_l2,power_mw,28.2621
rfi_partition_l2,setup_slack_ns,0.556423
rfi_partition_l2,synth_cells,25013
rfi_partition_l2,timed_endpoints,31510
rfi_partition_l2,wire_length_um,1.74418e+06
vsetin_rfi,bench_cycles,49186
vsetin_rfi,bench_latency_cycles,13
vsetin_rfi,bench_sample_interval_cycles,4
vsetin_rfi,bench_stream_end_ns,386968
vsetin_rfi,bench_stream_start_ns,1153
vsetin_rfi,bench_weight_update_cycles,326
vsetin_rfi,cell_area_um2,641708
vsetin_rfi,core_area_um2,6.96643e+06
vsetin_rfi,die_area_um2,6.99294e+06
vsetin_rfi,excepted_endpoints,1032
vsetin_rfi,exceptions,13
vsetin_rfi,hold_slack_ns,0.074211
vsetin_rfi,max_delays_ns,13
vsetin_rfi,period_ns,7.843
vsetin_rfi,power_mw,187.55
vsetin_rfi,setup_slack_ns,0.305302
vsetin_rfi,synth_cells,25606
vsetin_rfi,timed_endpoints,24503
vsetin_rfi,wire_length_um,3.02803e+06
vsetin_rfi-eco,bench_cycles,49186
vsetin_rfi-eco,bench_latency_cycles,13
vsetin_rfi-eco,bench_sample_interval_cycles,4
vsetin_rfi-eco,bench_stream_end_ns,386968
vsetin_rfi-eco,bench_stream_start_ns,1153
vsetin_rfi-eco,bench_weight_update_cycles,326
vsetin_rfi-eco,cell_area_um2,690192
vsetin_rfi-eco,core_area_um2,6.99294e+06
vsetin_rfi-eco,die_area_um2,6.99294e+06
vsetin_rfi-eco,excepted_endpoints,1032
vsetin_rfi-eco,exceptions,13
vsetin_rfi-eco,hold_slack_ns,0.177495
vsetin_rfi-eco,max_delays_ns,13
vsetin_rfi-eco,period_ns,7.843
vsetin_rfi-eco,power_mw,211.673
vsetin_rfi-eco,setup_slack_ns,0.557174
vsetin_rfi-eco,synth_cells,25683
vsetin_rfi-eco,timed_endpoints,24469
vsetin_rfi-eco,wire_length_um,2.96533e+06
vsetin_rfi_l2,bench_cycles,98338
vsetin_rfi_l2,bench_latency_cycles,17
vsetin_rfi_l2,bench_sample_interval_cycles,8
vsetin_rfi_l2,bench_stream_end_ns,772516
vsetin_rfi_l2,bench_stream_start_ns,1153
vsetin_rfi_l2,bench_weight_update_cycles,326
vsetin_rfi_l2,cell_area_um2,602359
vsetin_rfi_l2,core_area_um2,6.44856e+06
vsetin_rfi_l2,die_area_um2,6.47401e+06
vsetin_rfi_l2,excepted_endpoints,1032
vsetin_rfi_l2,exceptions,13
vsetin_rfi_l2,hold_slack_ns,0.063363
vsetin_rfi_l2,max_delays_ns,13
vsetin_rfi_l2,period_ns,7.843
vsetin_rfi_l2,power_mw,138.445
vsetin_rfi_l2,setup_slack_ns,0.598568
vsetin_rfi_l2,synth_cells,25538
vsetin_rfi_l2,timed_endpoints,24548
vsetin_rfi_l2,wire_length_um,2.49678e+06
