name,figure,value
rfi_partition,bench_cycles,49186
rfi_partition,bench_latency_cycles,13
rfi_partition,bench_sample_interval_cycles,4
rfi_partition,bench_stream_end_ns,386968
rfi_partition,bench_stream_start_ns,1153
rfi_partition,bench_weight_update_cycles,326
rfi_partition,cell_area_um2,701335
rfi_partition,core_area_um2,1.3242e+06
rfi_partition,die_area_um2,1.34708e+06
rfi_partition,excepted_endpoints,0
rfi_partition,exceptions,2
rfi_partition,hold_slack_ns,0.077537
rfi_partition,period_ns,7.843
rfi_partition,power_mw,38.5788
rfi_partition,setup_slack_ns,0.647908
rfi_partition,synth_cells,31384
rfi_partition,timed_endpoints,33298
rfi_partition,wire_length_um,2.12987e+06
rfi_partition_l2,bench_cycles,98338
rfi_partition_l2,bench_latency_cycles,17
rfi_partition_l2,bench_sample_interval_cycles,8
rfi_partition_l2,bench_stream_end_ns,772516
rfi_partition_l2,bench_stream_start_ns,1153
rfi_partition_l2,bench_weight_update_cycles,326
rfi_partition_l2,cell_area_um2,617890
rfi_partition_l2,core_area_um2,1.21212e+06
rfi_partition_l2,die_area_um2,1.23399e+06
rfi_partition_l2,excepted_endpoints,0
rfi_partition_l2,exceptions,2
rfi_partition_l2,hold_slack_ns,0.090323
rfi_partition_l2,period_ns,7.843
rfi_partition_l2,power_mw,28.2503
rfi_partition_l2,setup_slack_ns,0.513947
rfi_partition_l2,synth_cells,25013
rfi_partition_l2,timed_endpoints,31510
rfi_partition_l2,wire_length_um,1.74483e+06
vsetin_rfi,bench_cycles,49186
vsetin_rfi,bench_latency_cycles,13
vsetin_rfi,bench_sample_interval_cycles,4
vsetin_rfi,bench_stream_end_ns,386968
vsetin_rfi,bench_stream_start_ns,1153
vsetin_rfi,bench_weight_update_cycles,326
vsetin_rfi,cell_area_um2,616332
vsetin_rfi,core_area_um2,6.96643e+06
vsetin_rfi,die_area_um2,6.99294e+06
vsetin_rfi,excepted_endpoints,1032
vsetin_rfi,exceptions,13
vsetin_rfi,hold_slack_ns,0.057313
vsetin_rfi,max_delays_ns,13
vsetin_rfi,period_ns,7.843
vsetin_rfi,power_mw,185.878
vsetin_rfi,setup_slack_ns,0.653989
vsetin_rfi,synth_cells,25789
vsetin_rfi,timed_endpoints,24503
vsetin_rfi,wire_length_um,2.53709e+06
vsetin_rfi-eco,bench_cycles,49186
vsetin_rfi-eco,bench_latency_cycles,13
vsetin_rfi-eco,bench_sample_interval_cycles,4
vsetin_rfi-eco,bench_stream_end_ns,386968
vsetin_rfi-eco,bench_stream_start_ns,1153
vsetin_rfi-eco,bench_weight_update_cycles,326
vsetin_rfi-eco,cell_area_um2,616832
vsetin_rfi-eco,core_area_um2,6.96643e+06
vsetin_rfi-eco,die_area_um2,6.99294e+06
vsetin_rfi-eco,excepted_endpoints,1036
vsetin_rfi-eco,exceptions,13
vsetin_rfi-eco,hold_slack_ns,0.057378
vsetin_rfi-eco,max_delays_ns,13
vsetin_rfi-eco,period_ns,7.843
vsetin_rfi-eco,power_mw,185.904
vsetin_rfi-eco,setup_slack_ns,0.65399
vsetin_rfi-eco,synth_cells,25849
vsetin_rfi-eco,timed_endpoints,24528
vsetin_rfi-eco,wire_length_um,2.53965e+06
vsetin_rfi_l2,bench_cycles,98338
vsetin_rfi_l2,bench_latency_cycles,17
vsetin_rfi_l2,bench_sample_interval_cycles,8
vsetin_rfi_l2,bench_stream_end_ns,772516
vsetin_rfi_l2,bench_stream_start_ns,1153
vsetin_rfi_l2,bench_weight_update_cycles,326
vsetin_rfi_l2,cell_area_um2,618661
vsetin_rfi_l2,core_area_um2,6.44856e+06
vsetin_rfi_l2,die_area_um2,6.47401e+06
vsetin_rfi_l2,excepted_endpoints,1032
vsetin_rfi_l2,exceptions,13
vsetin_rfi_l2,hold_slack_ns,0.069221
vsetin_rfi_l2,max_delays_ns,13
vsetin_rfi_l2,period_ns,7.843
vsetin_rfi_l2,power_mw,138.57
vsetin_rfi_l2,setup_slack_ns,0.715128
vsetin_rfi_l2,synth_cells,25613
vsetin_rfi_l2,timed_endpoints,24548
vsetin_rfi_l2,wire_length_um,2.58981e+06
