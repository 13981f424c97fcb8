name,figure,value
sparse_engine,bench_cascade_latency_cycles,7
sparse_engine,bench_col_macs_per_cycle,128
sparse_engine,bench_row_macs_per_cycle,128
sparse_engine,bench_workload_end_ns,3987
sparse_engine,bench_workload_start_ns,2908
sparse_engine,cell_area_um2,5930.79
sparse_engine,core_area_um2,81699.2
sparse_engine,die_area_um2,82334
sparse_engine,excepted_endpoints,0
sparse_engine,exceptions,3
sparse_engine,hold_slack_ns,0.008347
sparse_engine,period_ns,0.943
sparse_engine,power_mw,257.574
sparse_engine,setup_slack_ns,0.038954
sparse_engine,synth_cells,23637
sparse_engine,timed_endpoints,58504
sparse_engine,wire_length_um,467409
sparse_engine-ident,bench_cascade_latency_cycles,7
sparse_engine-ident,bench_col_macs_per_cycle,128
sparse_engine-ident,bench_row_macs_per_cycle,128
sparse_engine-ident,bench_workload_end_ns,3987
sparse_engine-ident,bench_workload_start_ns,2908
sparse_engine-ident,cell_area_um2,5935.14
sparse_engine-ident,core_area_um2,81699.2
sparse_engine-ident,die_area_um2,82334
sparse_engine-ident,excepted_endpoints,0
sparse_engine-ident,exceptions,3
sparse_engine-ident,hold_slack_ns,0.008347
sparse_engine-ident,period_ns,0.943
sparse_engine-ident,power_mw,257.583
sparse_engine-ident,setup_slack_ns,0.036544
sparse_engine-ident,synth_cells,23640
sparse_engine-ident,timed_endpoints,58509
sparse_engine-ident,wire_length_um,467776
sparse_tile,bench_cascade_latency_cycles,7
sparse_tile,bench_col_macs_per_cycle,128
sparse_tile,bench_row_macs_per_cycle,128
sparse_tile,bench_workload_end_ns,3987
sparse_tile,bench_workload_start_ns,2908
sparse_tile,cell_area_um2,4747.39
sparse_tile,core_area_um2,15671.1
sparse_tile,die_area_um2,16223.7
sparse_tile,excepted_endpoints,0
sparse_tile,exceptions,3
sparse_tile,hold_slack_ns,0.012791
sparse_tile,period_ns,0.943
sparse_tile,power_mw,62.0464
sparse_tile,setup_slack_ns,0.017011
sparse_tile,synth_cells,25507
sparse_tile,timed_endpoints,32417
sparse_tile,wire_length_um,205877
