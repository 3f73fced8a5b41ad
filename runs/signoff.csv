name,figure,value
rfi_partition,bench_cycles,49186
rfi_partition,bench_latency_cycles,13
rfi_partition,bench_sample_interval_cycles,4
rfi_partition,bench_stream_end_ns,386929
rfi_partition,bench_stream_start_ns,1114
rfi_partition,bench_weight_update_cycles,325
rfi_partition,cell_area_um2,706059
rfi_partition,core_area_um2,1.37675e+06
rfi_partition,die_area_um2,1.37675e+06
rfi_partition,excepted_endpoints,0
rfi_partition,exceptions,2
rfi_partition,hold_slack_ns,0.039729
rfi_partition,period_ns,7.843
rfi_partition,setup_slack_ns,0.654718
rfi_partition,synth_cells,33536
rfi_partition,timed_endpoints,33388
rfi_partition,wire_length_um,2.0648e+06
