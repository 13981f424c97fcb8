name,figure,value
sparse_engine,bench_cascade_latency_cycles,7
sparse_engine,bench_col_macs_per_cycle,128
sparse_engine,bench_row_macs_per_cycle,128
sparse_engine,bench_workload_end_ns,3987
sparse_engine,bench_workload_start_ns,2908
sparse_engine,cell_area_um2,5935.5
sparse_engine,core_area_um2,81699.2
sparse_engine,die_area_um2,82334
sparse_engine,excepted_endpoints,0
sparse_engine,exceptions,3
sparse_engine,hold_slack_ns,0.007154
sparse_engine,period_ns,0.943
sparse_engine,power_mw,257.884
sparse_engine,setup_slack_ns,0.034878
sparse_engine,synth_cells,23631
sparse_engine,timed_endpoints,58504
sparse_engine,wire_length_um,468213
sparse_engine-ident,bench_cascade_latency_cycles,7
sparse_engine-ident,bench_col_macs_per_cycle,128
sparse_engine-ident,bench_row_macs_per_cycle,128
sparse_engine-ident,bench_workload_end_ns,3987
sparse_engine-ident,bench_workload_start_ns,2908
sparse_engine-ident,cell_area_um2,5939.92
sparse_engine-ident,core_area_um2,81699.2
sparse_engine-ident,die_area_um2,82334
sparse_engine-ident,excepted_endpoints,0
sparse_engine-ident,exceptions,3
sparse_engine-ident,hold_slack_ns,0.006774
sparse_engine-ident,period_ns,0.943
sparse_engine-ident,power_mw,257.898
sparse_engine-ident,setup_slack_ns,0.035224
sparse_engine-ident,synth_cells,23659
sparse_engine-ident,timed_endpoints,58509
sparse_engine-ident,wire_length_um,468683
sparse_tile,bench_cascade_latency_cycles,7
sparse_tile,bench_col_macs_per_cycle,128
sparse_tile,bench_row_macs_per_cycle,128
sparse_tile,bench_workload_end_ns,3987
sparse_tile,bench_workload_start_ns,2908
sparse_tile,cell_area_um2,4785.29
sparse_tile,core_area_um2,15671.1
sparse_tile,die_area_um2,16223.7
sparse_tile,excepted_endpoints,0
sparse_tile,exceptions,3
sparse_tile,hold_slack_ns,0.007029
sparse_tile,period_ns,0.943
sparse_tile,power_mw,62.1093
sparse_tile,setup_slack_ns,0.022509
sparse_tile,synth_cells,25507
sparse_tile,timed_endpoints,32417
sparse_tile,wire_length_um,206626
