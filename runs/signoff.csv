name,figure,value
sparse_engine,bench_cascade_latency_cycles,7
sparse_engine,bench_col_macs_per_cycle,128
sparse_engine,bench_row_macs_per_cycle,128
sparse_engine,bench_workload_end_ns,3987
sparse_engine,bench_workload_start_ns,2908
sparse_engine,cell_area_um2,6566.03
sparse_engine,core_area_um2,81699.2
sparse_engine,die_area_um2,82334
sparse_engine,excepted_endpoints,0
sparse_engine,exceptions,4
sparse_engine,hold_slack_ns,0.006891
sparse_engine,period_ns,0.943
sparse_engine,power_mw,258.703
sparse_engine,setup_slack_ns,0.028233
sparse_engine,synth_cells,23626
sparse_engine,timed_endpoints,48426
sparse_engine,wire_length_um,462450
sparse_tile,bench_cascade_latency_cycles,7
sparse_tile,bench_col_macs_per_cycle,128
sparse_tile,bench_row_macs_per_cycle,128
sparse_tile,bench_workload_end_ns,3987
sparse_tile,bench_workload_start_ns,2908
sparse_tile,cell_area_um2,4850.49
sparse_tile,core_area_um2,15671.1
sparse_tile,die_area_um2,16223.7
sparse_tile,excepted_endpoints,0
sparse_tile,exceptions,4
sparse_tile,hold_slack_ns,0.00333
sparse_tile,period_ns,0.943
sparse_tile,power_mw,62.256
sparse_tile,setup_slack_ns,0.003907
sparse_tile,synth_cells,25507
sparse_tile,timed_endpoints,26228
sparse_tile,wire_length_um,201921
