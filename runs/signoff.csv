name,figure,value
pce_engine,aspect,1.09651
pce_engine,bench_keys_per_cycle,1
pce_engine,bench_max_latency_cycles,16
pce_engine,bench_stream_end_ns,49153.5
pce_engine,bench_stream_start_ns,45041.5
pce_engine,cell_area_um2,2633.47
pce_engine,core_area_um2,43578.2
pce_engine,die_area_um2,44485.6
pce_engine,excepted_endpoints,0
pce_engine,exceptions,2
pce_engine,hold_slack_ns,0.011372
pce_engine,period_ns,1
pce_engine,power_mw,116.896
pce_engine,setup_slack_ns,0.052381
pce_engine,synth_cells,10231
pce_engine,timed_endpoints,21242
pce_engine,wire_length_um,395308
pce_engine_compact,aspect,1
pce_engine_compact,bench_keys_per_cycle,1
pce_engine_compact,bench_max_latency_cycles,16
pce_engine_compact,bench_parity_errors,14891
pce_engine_compact,bench_stream_end_ns,49153.5
pce_engine_compact,bench_stream_start_ns,45041.5
pce_engine_compact,cell_area_um2,3211.46
pce_engine_compact,core_area_um2,44466.2
pce_engine_compact,die_area_um2,45381.8
pce_engine_compact,excepted_endpoints,0
pce_engine_compact,exceptions,2
pce_engine_compact,hold_slack_ns,0.022178
pce_engine_compact,period_ns,1
pce_engine_compact,power_mw,118.29
pce_engine_compact,setup_slack_ns,0.084495
pce_engine_compact,synth_cells,11502
pce_engine_compact,timed_endpoints,21242
pce_engine_compact,wire_length_um,420475
pce_engine_eco,aspect,1.09651
pce_engine_eco,bench_keys_per_cycle,1
pce_engine_eco,bench_max_latency_cycles,16
pce_engine_eco,bench_parity_errors,14891
pce_engine_eco,bench_stream_end_ns,49153.5
pce_engine_eco,bench_stream_start_ns,45041.5
pce_engine_eco,cell_area_um2,2917.95
pce_engine_eco,core_area_um2,43578.2
pce_engine_eco,die_area_um2,44485.6
pce_engine_eco,excepted_endpoints,0
pce_engine_eco,exceptions,2
pce_engine_eco,hold_slack_ns,0.011372
pce_engine_eco,period_ns,1
pce_engine_eco,power_mw,117.437
pce_engine_eco,setup_slack_ns,0.052381
pce_engine_eco,synth_cells,11502
pce_engine_eco,timed_endpoints,21242
pce_engine_eco,wire_length_um,408833
pce_engine_lowpower,aspect,1
pce_engine_lowpower,bench_keys_per_cycle,1
pce_engine_lowpower,bench_max_latency_cycles,16
pce_engine_lowpower,bench_parity_errors,14891
pce_engine_lowpower,bench_stream_end_ns,49153.5
pce_engine_lowpower,bench_stream_start_ns,45041.5
pce_engine_lowpower,cell_area_um2,2830.82
pce_engine_lowpower,core_area_um2,44466.2
pce_engine_lowpower,die_area_um2,45381.8
pce_engine_lowpower,excepted_endpoints,0
pce_engine_lowpower,exceptions,2
pce_engine_lowpower,hold_slack_ns,0.016574
pce_engine_lowpower,period_ns,1
pce_engine_lowpower,power_mw,117.128
pce_engine_lowpower,setup_slack_ns,0.074528
pce_engine_lowpower,synth_cells,11486
pce_engine_lowpower,timed_endpoints,21270
pce_engine_lowpower,wire_length_um,406676
pce_top,aspect,1.02048
pce_top,bench_keys_per_cycle,1
pce_top,bench_max_latency_cycles,16
pce_top,bench_stream_end_ns,49153.5
pce_top,bench_stream_start_ns,45041.5
pce_top,cell_area_um2,1242.36
pce_top,core_area_um2,232981
pce_top,die_area_um2,235071
pce_top,excepted_endpoints,0
pce_top,exceptions,2
pce_top,hold_slack_ns,0.012512
pce_top,period_ns,1
pce_top,power_mw,471.536
pce_top,setup_slack_ns,0.165585
pce_top,synth_cells,4398
pce_top,timed_endpoints,11306
pce_top,wire_length_um,195784
pce_top_compact,aspect,1.04668
pce_top_compact,bench_keys_per_cycle,1
pce_top_compact,bench_max_latency_cycles,16
pce_top_compact,bench_parity_errors,14891
pce_top_compact,bench_stream_end_ns,49153.5
pce_top_compact,bench_stream_start_ns,45041.5
pce_top_compact,cell_area_um2,1440.4
pce_top_compact,core_area_um2,208889
pce_top_compact,die_area_um2,210869
pce_top_compact,excepted_endpoints,0
pce_top_compact,exceptions,2
pce_top_compact,hold_slack_ns,0.019438
pce_top_compact,period_ns,1
pce_top_compact,power_mw,477.533
pce_top_compact,setup_slack_ns,0.106248
pce_top_compact,synth_cells,4401
pce_top_compact,timed_endpoints,11306
pce_top_compact,wire_length_um,186888
pce_top_compact_metal,aspect,1.04668
pce_top_compact_metal,bench_keys_per_cycle,1
pce_top_compact_metal,bench_max_latency_cycles,16
pce_top_compact_metal,bench_parity_errors,14891
pce_top_compact_metal,bench_stream_end_ns,49153.5
pce_top_compact_metal,bench_stream_start_ns,45041.5
pce_top_compact_metal,cell_area_um2,1440.4
pce_top_compact_metal,core_area_um2,208889
pce_top_compact_metal,die_area_um2,210869
pce_top_compact_metal,excepted_endpoints,0
pce_top_compact_metal,exceptions,2
pce_top_compact_metal,hold_slack_ns,0.018366
pce_top_compact_metal,period_ns,1
pce_top_compact_metal,power_mw,477.534
pce_top_compact_metal,setup_slack_ns,0.089291
pce_top_compact_metal,synth_cells,4414
pce_top_compact_metal,timed_endpoints,11306
pce_top_compact_metal,wire_length_um,187863
pce_top_eco,aspect,1.02048
pce_top_eco,bench_keys_per_cycle,1
pce_top_eco,bench_max_latency_cycles,16
pce_top_eco,bench_parity_errors,14891
pce_top_eco,bench_stream_end_ns,49153.5
pce_top_eco,bench_stream_start_ns,45041.5
pce_top_eco,cell_area_um2,1242.36
pce_top_eco,core_area_um2,232981
pce_top_eco,die_area_um2,235071
pce_top_eco,excepted_endpoints,0
pce_top_eco,exceptions,2
pce_top_eco,hold_slack_ns,0.012512
pce_top_eco,period_ns,1
pce_top_eco,power_mw,473.702
pce_top_eco,setup_slack_ns,0.165585
pce_top_eco,synth_cells,4398
pce_top_eco,timed_endpoints,11306
pce_top_eco,wire_length_um,195784
pce_top_lowpower,aspect,1.04668
pce_top_lowpower,bench_keys_per_cycle,1
pce_top_lowpower,bench_max_latency_cycles,16
pce_top_lowpower,bench_parity_errors,14891
pce_top_lowpower,bench_stream_end_ns,49153.5
pce_top_lowpower,bench_stream_start_ns,45041.5
pce_top_lowpower,cell_area_um2,1474.69
pce_top_lowpower,core_area_um2,208889
pce_top_lowpower,die_area_um2,210869
pce_top_lowpower,excepted_endpoints,0
pce_top_lowpower,exceptions,2
pce_top_lowpower,hold_slack_ns,0.023563
pce_top_lowpower,period_ns,1
pce_top_lowpower,power_mw,472.981
pce_top_lowpower,setup_slack_ns,0.128148
pce_top_lowpower,synth_cells,4413
pce_top_lowpower,timed_endpoints,11306
pce_top_lowpower,wire_length_um,186518
