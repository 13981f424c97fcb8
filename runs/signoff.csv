name,figure,value
sparse_engine,bench_cascade_latency_cycles,7
sparse_engine,bench_col_macs_per_cycle,128
sparse_engine,bench_row_macs_per_cycle,128
sparse_engine,bench_workload_end_ns,3987
sparse_engine,bench_workload_start_ns,2908
sparse_engine,cell_area_um2,5837.29
sparse_engine,core_area_um2,81699.2
sparse_engine,die_area_um2,82334
sparse_engine,excepted_endpoints,0
sparse_engine,exceptions,3
sparse_engine,hold_slack_ns,0.006684
sparse_engine,period_ns,0.943
sparse_engine,power_mw,257.563
sparse_engine,setup_slack_ns,0.038479
sparse_engine,synth_cells,23632
sparse_engine,timed_endpoints,58504
sparse_engine,wire_length_um,470338
sparse_engine-ident,bench_cascade_latency_cycles,7
sparse_engine-ident,bench_col_macs_per_cycle,128
sparse_engine-ident,bench_row_macs_per_cycle,128
sparse_engine-ident,bench_workload_end_ns,3987
sparse_engine-ident,bench_workload_start_ns,2908
sparse_engine-ident,cell_area_um2,5841.78
sparse_engine-ident,core_area_um2,81699.2
sparse_engine-ident,die_area_um2,82334
sparse_engine-ident,excepted_endpoints,0
sparse_engine-ident,exceptions,3
sparse_engine-ident,hold_slack_ns,0.00693
sparse_engine-ident,period_ns,0.943
sparse_engine-ident,power_mw,257.573
sparse_engine-ident,setup_slack_ns,0.038097
sparse_engine-ident,synth_cells,23634
sparse_engine-ident,timed_endpoints,58509
sparse_engine-ident,wire_length_um,470758
sparse_tile,bench_cascade_latency_cycles,7
sparse_tile,bench_col_macs_per_cycle,128
sparse_tile,bench_row_macs_per_cycle,128
sparse_tile,bench_workload_end_ns,3987
sparse_tile,bench_workload_start_ns,2908
sparse_tile,cell_area_um2,4783.46
sparse_tile,core_area_um2,15671.1
sparse_tile,die_area_um2,16223.7
sparse_tile,excepted_endpoints,0
sparse_tile,exceptions,3
sparse_tile,hold_slack_ns,0.004949
sparse_tile,period_ns,0.943
sparse_tile,power_mw,62.083
sparse_tile,setup_slack_ns,0.028974
sparse_tile,synth_cells,25507
sparse_tile,timed_endpoints,32417
sparse_tile,wire_length_um,206653
