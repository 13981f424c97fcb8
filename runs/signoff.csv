name,figure,value
sparse_tile,bench_cascade_latency_cycles,7
sparse_tile,bench_col_macs_per_cycle,128
sparse_tile,bench_row_macs_per_cycle,128
sparse_tile,bench_workload_end_ns,3987
sparse_tile,bench_workload_start_ns,2908
sparse_tile,cell_area_um2,4850.49
sparse_tile,core_area_um2,15671.1
sparse_tile,die_area_um2,16223.7
sparse_tile,excepted_endpoints,0
sparse_tile,exceptions,3
sparse_tile,hold_slack_ns,0.00333
sparse_tile,period_ns,0.943
sparse_tile,power_mw,62.256
sparse_tile,setup_slack_ns,0.003907
sparse_tile,synth_cells,25507
sparse_tile,timed_endpoints,26236
sparse_tile,wire_length_um,201921
