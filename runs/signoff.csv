name,figure,value
tl1_bank_group,bench_hit_latency_cycles,10
tl1_bank_group,bench_hit_quads_per_cycle,1
tl1_bank_group,bench_peak_quads_per_cycle,4
tl1_bank_group,bench_window_end_ns,4932.8
tl1_bank_group,bench_window_start_ns,164.4
tl1_bank_group,cell_area_um2,2974.58
tl1_bank_group,core_area_um2,29340.8
tl1_bank_group,die_area_um2,29340.8
tl1_bank_group,excepted_endpoints,0
tl1_bank_group,exceptions,1
tl1_bank_group,hold_slack_ns,0.011636
tl1_bank_group,period_ns,1.111
tl1_bank_group,power_mw,12.3955
tl1_bank_group,setup_slack_ns,0.022195
tl1_bank_group,synth_cells,13760
tl1_bank_group,timed_endpoints,16776
tl1_bank_group,wire_length_um,444621
