name,figure,value
knn_selector,bench_block_cycles,8192
knn_selector,bench_block_cycles_n1024_d40,5435
knn_selector,bench_block_cycles_n256,371
knn_selector,bench_block_cycles_n64_d64,635
knn_selector,bench_block_cycles_n768,947
knn_selector,bench_pass_cycles,9
knn_selector,cell_area_um2,5137.57
knn_selector,core_area_um2,11568.9
knn_selector,die_area_um2,11845.5
knn_selector,excepted_endpoints,0
knn_selector,exceptions,1
knn_selector,hold_slack_ns,0.009873
knn_selector,period_ns,0.938
knn_selector,power_mw,66.3583
knn_selector,setup_slack_ns,0.011889
knn_selector,synth_cells,32186
knn_selector,timed_endpoints,31592
knn_selector,wire_length_um,231747
knn_tile,bench_block_cycles,8192
knn_tile,bench_block_cycles_n1024_d40,5435
knn_tile,bench_block_cycles_n256,371
knn_tile,bench_block_cycles_n64_d64,635
knn_tile,bench_block_cycles_n768,947
knn_tile,bench_pass_cycles,9
knn_tile,cell_area_um2,3002.81
knn_tile,core_area_um2,19232.4
knn_tile,die_area_um2,19560.8
knn_tile,excepted_endpoints,0
knn_tile,exceptions,1
knn_tile,hold_slack_ns,0.010021
knn_tile,period_ns,0.938
knn_tile,power_mw,49.8138
knn_tile,setup_slack_ns,0.014121
knn_tile,synth_cells,16333
knn_tile,timed_endpoints,19315
knn_tile,wire_length_um,203242
knn_top,bench_block_cycles,8192
knn_top,bench_block_cycles_n1024_d40,5435
knn_top,bench_block_cycles_n256,371
knn_top,bench_block_cycles_n64_d64,635
knn_top,bench_block_cycles_n768,947
knn_top,bench_pass_cycles,9
knn_top,cell_area_um2,2405.16
knn_top,core_area_um2,120716
knn_top,die_area_um2,121535
knn_top,excepted_endpoints,24
knn_top,exceptions,3
knn_top,hold_slack_ns,0.010029
knn_top,multicycles,3
knn_top,period_ns,0.938
knn_top,power_mw,283.429
knn_top,setup_slack_ns,0.062216
knn_top,synth_cells,13059
knn_top,timed_endpoints,22291
knn_top,wire_length_um,243965
