name,figure,value
rfi_partition,bench_cycles,49186
rfi_partition,bench_latency_cycles,13
rfi_partition,bench_sample_interval_cycles,4
rfi_partition,bench_stream_end_ns,386968
rfi_partition,bench_stream_start_ns,1153
rfi_partition,bench_weight_update_cycles,326
rfi_partition,cell_area_um2,706059
rfi_partition,core_area_um2,1.37675e+06
rfi_partition,die_area_um2,1.37675e+06
rfi_partition,excepted_endpoints,0
rfi_partition,exceptions,2
rfi_partition,hold_slack_ns,0.039729
rfi_partition,period_ns,7.843
rfi_partition,power_mw,43.7225
rfi_partition,setup_slack_ns,0.654718
rfi_partition,synth_cells,33536
rfi_partition,timed_endpoints,33388
rfi_partition,wire_length_um,2.0648e+06
vsetin_rfi,bench_cycles,49186
vsetin_rfi,bench_latency_cycles,13
vsetin_rfi,bench_sample_interval_cycles,4
vsetin_rfi,bench_stream_end_ns,386968
vsetin_rfi,bench_stream_start_ns,1153
vsetin_rfi,bench_weight_update_cycles,326
vsetin_rfi,cell_area_um2,749487
vsetin_rfi,core_area_um2,7.19047e+06
vsetin_rfi,die_area_um2,7.19047e+06
vsetin_rfi,excepted_endpoints,1032
vsetin_rfi,exceptions,13
vsetin_rfi,hold_slack_ns,0.111406
vsetin_rfi,max_delays_ns,13
vsetin_rfi,period_ns,7.843
vsetin_rfi,power_mw,49.6398
vsetin_rfi,setup_slack_ns,-0.244347
vsetin_rfi,synth_cells,25847
vsetin_rfi,timed_endpoints,24597
vsetin_rfi,wire_length_um,3.15105e+06
