name,figure,value
drr_slab,bench_cycles_per_segment,4
drr_slab,bench_slab_latency_cycles,17
drr_slab,cell_area_um2,1987.47
drr_slab,core_area_um2,10891
drr_slab,die_area_um2,24127.7
drr_slab,excepted_endpoints,16
drr_slab,exceptions,4
drr_slab,hold_slack_ns,0.01114
drr_slab,period_ns,0.8888
drr_slab,power_mw,81.2818
drr_slab,setup_slack_ns,0.047679
drr_slab,synth_cells,9300
drr_slab,timed_endpoints,22767
drr_slab,wire_length_um,153262
drr_top,bench_brick_load_cycles,8192
drr_top,bench_cycles_per_segment,4
drr_top,bench_mbist_cycles,10292
drr_top,bench_result_latency_cycles,155
drr_top,cell_area_um2,4987.4
drr_top,core_area_um2,250859
drr_top,die_area_um2,251092
drr_top,excepted_endpoints,128
drr_top,exceptions,5
drr_top,hold_slack_ns,0.010418
drr_top,period_ns,0.8888
drr_top,power_mw,664.394
drr_top,setup_slack_ns,0.03211
drr_top,synth_cells,21706
drr_top,timed_endpoints,60544
drr_top,wire_length_um,548278
drr_top_eco1,bench_brick_load_cycles,8192
drr_top_eco1,bench_cycles_per_segment,4
drr_top_eco1,bench_mbist_cycles,10292
drr_top_eco1,bench_result_latency_cycles,155
drr_top_eco1,cell_area_um2,5014.32
drr_top_eco1,cells_changed,110
drr_top_eco1,cells_moved_not_resized,0
drr_top_eco1,core_area_um2,250859
drr_top_eco1,die_area_um2,251092
drr_top_eco1,excepted_endpoints,128
drr_top_eco1,exceptions,5
drr_top_eco1,hold_slack_ns,0.010418
drr_top_eco1,period_ns,0.8888
drr_top_eco1,power_mw,664.427
drr_top_eco1,setup_slack_ns,0.031482
drr_top_eco1,synth_cells,21865
drr_top_eco1,timed_endpoints,60964
drr_top_eco1,wire_length_um,553284
