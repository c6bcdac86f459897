name,figure,value
agate_rdx,bench_columns_per_kcycle,1000
agate_rdx,bench_cycles,10730
agate_rdx,bench_interleaved_latency_mean,1
agate_rdx,bench_listing_records_per_kcycle,1000
agate_rdx,bench_single_group_fill_cycles,502
agate_rdx,bench_unheld_latency_max,9
agate_rdx,cell_area_um2,6870.04
agate_rdx,core_area_um2,70241.5
agate_rdx,die_area_um2,72550.1
agate_rdx,excepted_endpoints,48
agate_rdx,exceptions,10
agate_rdx,hold_slack_ns,0.000595
agate_rdx,max_delays_ns,1
agate_rdx,period_ns,1
agate_rdx,power_mw,193.861
agate_rdx,setup_slack_ns,0.023904
agate_rdx,synth_cells,28873
agate_rdx,timed_endpoints,42440
agate_rdx,wire_length_um,514115
agate_rdx_b,bench_columns_per_kcycle,1000
agate_rdx_b,bench_cycles,10730
agate_rdx_b,bench_interleaved_latency_mean,1
agate_rdx_b,bench_listing_records_per_kcycle,1000
agate_rdx_b,bench_unheld_latency_max,9
agate_rdx_b,cell_area_um2,6912.36
agate_rdx_b,core_area_um2,70241.5
agate_rdx_b,die_area_um2,72550.1
agate_rdx_b,excepted_endpoints,8
agate_rdx_b,exceptions,8
agate_rdx_b,hold_slack_ns,0.003398
agate_rdx_b,max_delays_ns,1
agate_rdx_b,moved_cells_share,0.00988607
agate_rdx_b,period_ns,1
agate_rdx_b,power_mw,193.037
agate_rdx_b,setup_slack_ns,0.019124
agate_rdx_b,synth_cells,28783
agate_rdx_b,timed_endpoints,42480
agate_rdx_b,wire_length_um,523925
rdx_group,bench_cycles,8368
rdx_group,bench_first_record_latency,8
rdx_group,bench_group_records_per_kcycle,1000
rdx_group,bench_group_slices_per_kcycle,1000
rdx_group,cell_area_um2,3730.72
rdx_group,core_area_um2,11333.9
rdx_group,die_area_um2,11798.8
rdx_group,excepted_endpoints,0
rdx_group,exceptions,2
rdx_group,hold_slack_ns,0.006984
rdx_group,period_ns,1
rdx_group,power_mw,39.3131
rdx_group,setup_slack_ns,0.019511
rdx_group,synth_cells,20092
rdx_group,timed_endpoints,19562
rdx_group,wire_length_um,138614
rdx_group_b,bench_cycles,8368
rdx_group_b,bench_first_record_latency,8
rdx_group_b,bench_group_records_per_kcycle,1000
rdx_group_b,bench_group_slices_per_kcycle,1000
rdx_group_b,cell_area_um2,3778.32
rdx_group_b,core_area_um2,11333.9
rdx_group_b,die_area_um2,11798.8
rdx_group_b,excepted_endpoints,0
rdx_group_b,exceptions,2
rdx_group_b,hold_slack_ns,0.008896
rdx_group_b,moved_cells_share,0.000333792
rdx_group_b,period_ns,1
rdx_group_b,power_mw,39.3591
rdx_group_b,setup_slack_ns,0.022494
rdx_group_b,synth_cells,20092
rdx_group_b,timed_endpoints,19562
rdx_group_b,wire_length_um,139528
