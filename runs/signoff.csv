name,figure,value
pfu_port,bench_cycles,5044
pfu_port,bench_headers_per_kcycle,4000
pfu_port,bench_hit_latency_cycles,6
pfu_port,bench_window_end_ns,4638
pfu_port,bench_window_start_ns,2638
pfu_port,cell_area_um2,5076.93
pfu_port,core_area_um2,14124.8
pfu_port,die_area_um2,14699.5
pfu_port,excepted_endpoints,8
pfu_port,exceptions,2
pfu_port,hold_slack_ns,0.001876
pfu_port,period_ns,1
pfu_port,power_mw,53.0404
pfu_port,setup_slack_ns,0.012914
pfu_port,synth_cells,31052
pfu_port,timed_endpoints,33612
pfu_port,wire_length_um,248935
pfu_top,bench_cycles,5044
pfu_top,bench_headers_per_kcycle,4000
pfu_top,bench_hit_latency_cycles,6
pfu_top,bench_window_end_ns,4638
pfu_top,bench_window_start_ns,2638
pfu_top,cell_area_um2,4453.21
pfu_top,core_area_um2,88419.1
pfu_top,die_area_um2,89790
pfu_top,excepted_endpoints,380
pfu_top,exceptions,15
pfu_top,hold_slack_ns,0.006862
pfu_top,max_delays_ns,1
pfu_top,period_ns,1
pfu_top,power_mw,263.368
pfu_top,setup_slack_ns,0.007912
pfu_top,synth_cells,26858
pfu_top,timed_endpoints,20996
pfu_top,wire_length_um,367273
