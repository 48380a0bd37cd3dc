name,figure,value
spmv_tile,bench_bist_cycles,5237
spmv_tile,bench_block_interval_cycles,16
spmv_tile,bench_cycles,2217
spmv_tile,bench_steady_from_ns,629.5
spmv_tile,bench_steady_to_ns,1865.7
spmv_tile,cell_area_um2,8080.88
spmv_tile,core_area_um2,26524.4
spmv_tile,die_area_um2,27970.3
spmv_tile,excepted_endpoints,656
spmv_tile,exceptions,24
spmv_tile,hold_slack_ns,0.007697
spmv_tile,max_delays_ns,0.909
spmv_tile,period_ns,0.909
spmv_tile,power_mw,88.3461
spmv_tile,setup_slack_ns,0.0505
spmv_tile,synth_cells,50477
spmv_tile,timed_endpoints,88989
spmv_tile,wire_length_um,283222
spmv_tile_eco,bench_bist_cycles,5237
spmv_tile_eco,bench_block_interval_cycles,16
spmv_tile_eco,bench_cycles,2283
spmv_tile_eco,bench_steady_from_ns,629.5
spmv_tile_eco,bench_steady_to_ns,1865.7
spmv_tile_eco,cell_area_um2,8110.69
spmv_tile_eco,core_area_um2,26524.4
spmv_tile_eco,die_area_um2,27970.3
spmv_tile_eco,excepted_endpoints,688
spmv_tile_eco,exceptions,24
spmv_tile_eco,hold_slack_ns,0.007256
spmv_tile_eco,max_delays_ns,0.909
spmv_tile_eco,period_ns,0.909
spmv_tile_eco,power_mw,83.8012
spmv_tile_eco,setup_slack_ns,0.051309
spmv_tile_eco,synth_cells,51191
spmv_tile_eco,timed_endpoints,89349
spmv_tile_eco,wire_length_um,285141
spmv_tile_rows8,bench_bist_cycles,5237
spmv_tile_rows8,bench_block_interval_cycles,16
spmv_tile_rows8,bench_cycles,2217
spmv_tile_rows8,bench_steady_from_ns,631.3
spmv_tile_rows8,bench_steady_to_ns,1867.5
spmv_tile_rows8,cell_area_um2,9734.76
spmv_tile_rows8,core_area_um2,32659.1
spmv_tile_rows8,die_area_um2,34260.4
spmv_tile_rows8,excepted_endpoints,628
spmv_tile_rows8,exceptions,24
spmv_tile_rows8,hold_slack_ns,0.008735
spmv_tile_rows8,max_delays_ns,0.909
spmv_tile_rows8,period_ns,0.909
spmv_tile_rows8,power_mw,106.977
spmv_tile_rows8,setup_slack_ns,0.025304
spmv_tile_rows8,synth_cells,60866
spmv_tile_rows8,timed_endpoints,106064
spmv_tile_rows8,wire_length_um,358666
spmv_tile_rows8_eco,bench_bist_cycles,5237
spmv_tile_rows8_eco,bench_block_interval_cycles,16
spmv_tile_rows8_eco,bench_cycles,2283
spmv_tile_rows8_eco,bench_steady_from_ns,631.3
spmv_tile_rows8_eco,bench_steady_to_ns,1867.5
spmv_tile_rows8_eco,cell_area_um2,9764.58
spmv_tile_rows8_eco,core_area_um2,32659.1
spmv_tile_rows8_eco,die_area_um2,34260.4
spmv_tile_rows8_eco,excepted_endpoints,660
spmv_tile_rows8_eco,exceptions,24
spmv_tile_rows8_eco,hold_slack_ns,0.006485
spmv_tile_rows8_eco,max_delays_ns,0.909
spmv_tile_rows8_eco,period_ns,0.909
spmv_tile_rows8_eco,power_mw,101.624
spmv_tile_rows8_eco,setup_slack_ns,0.02516
spmv_tile_rows8_eco,synth_cells,61211
spmv_tile_rows8_eco,timed_endpoints,106424
spmv_tile_rows8_eco,wire_length_um,360638
