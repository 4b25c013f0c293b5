name,figure,value
tl1_bank_group,bench_hit_latency_cycles,10
tl1_bank_group,bench_hit_quads_per_cycle,1
tl1_bank_group,bench_peak_quads_per_cycle,4
tl1_bank_group,bench_window_end_ns,4932.8
tl1_bank_group,bench_window_start_ns,164.4
tl1_bank_group,cell_area_um2,2721.31
tl1_bank_group,core_area_um2,30886.8
tl1_bank_group,die_area_um2,30895.6
tl1_bank_group,excepted_endpoints,0
tl1_bank_group,exceptions,1
tl1_bank_group,hold_slack_ns,0.010929
tl1_bank_group,period_ns,1.111
tl1_bank_group,power_mw,11.9823
tl1_bank_group,setup_slack_ns,0.01825
tl1_bank_group,synth_cells,13757
tl1_bank_group,timed_endpoints,16784
tl1_bank_group,wire_length_um,450652
tl1_top,bench_hit_latency_cycles,10
tl1_top,bench_hit_quads_per_cycle,1
tl1_top,bench_peak_quads_per_cycle,4
tl1_top,bench_window_end_ns,4932.8
tl1_top,bench_window_start_ns,164.4
tl1_top,cell_area_um2,8656.57
tl1_top,core_area_um2,247673
tl1_top,die_area_um2,247748
tl1_top,excepted_endpoints,7
tl1_top,exceptions,3
tl1_top,hold_slack_ns,0.015447
tl1_top,max_delays_ns,1
tl1_top,period_ns,1.111
tl1_top,power_mw,59.2197
tl1_top,setup_slack_ns,0.031139
tl1_top,synth_cells,39789
tl1_top,timed_endpoints,57213
tl1_top,wire_length_um,839593
tl1_top_eco1,bench_hit_latency_cycles,10
tl1_top_eco1,bench_hit_quads_per_cycle,1
tl1_top_eco1,bench_peak_quads_per_cycle,4
tl1_top_eco1,bench_window_end_ns,4932.8
tl1_top_eco1,bench_window_start_ns,164.4
tl1_top_eco1,cell_area_um2,8342.19
tl1_top_eco1,core_area_um2,247673
tl1_top_eco1,die_area_um2,247748
tl1_top_eco1,excepted_endpoints,8
tl1_top_eco1,exceptions,3
tl1_top_eco1,hold_slack_ns,0.007522
tl1_top_eco1,max_delays_ns,1
tl1_top_eco1,period_ns,1.111
tl1_top_eco1,power_mw,58.7643
tl1_top_eco1,setup_slack_ns,0.039091
tl1_top_eco1,synth_cells,38745
tl1_top_eco1,timed_endpoints,56613
tl1_top_eco1,wire_length_um,834314
