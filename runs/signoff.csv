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
