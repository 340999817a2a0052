name,figure,value
nqg,bench_cycles,32832
nqg,bench_idle_after_end_ns,31371
nqg,bench_idle_after_start_ns,31008
nqg,bench_idle_end_ns,1137
nqg,bench_idle_start_ns,774
nqg,bench_latency_max,15
nqg,bench_load_end_ns,30983
nqg,bench_load_start_ns,1139
nqg,bench_matrix_cycles,32832
nqg,cell_area_um2,8789.82
nqg,core_area_um2,19599.4
nqg,die_area_um2,20792.4
nqg,excepted_endpoints,424
nqg,exceptions,14
nqg,hold_slack_ns,0.008406
nqg,max_delays_ns,0.909
nqg,period_ns,0.909
nqg,power_mw,44.9487
nqg,setup_slack_ns,0.023759
nqg,standard_cell_power_mw,20.4757
nqg,synth_cells,52140
nqg,timed_endpoints,42960
nqg,wire_length_um,294041
nqg-eco,bench_cycles,32832
nqg-eco,bench_idle_after_end_ns,31371
nqg-eco,bench_idle_after_start_ns,31008
nqg-eco,bench_idle_end_ns,1137
nqg-eco,bench_idle_start_ns,774
nqg-eco,bench_latency_max,15
nqg-eco,bench_load_end_ns,30983
nqg-eco,bench_load_start_ns,1139
nqg-eco,bench_matrix_cycles,32832
nqg-eco,cell_area_um2,8789.82
nqg-eco,core_area_um2,19599.4
nqg-eco,die_area_um2,20792.4
nqg-eco,excepted_endpoints,424
nqg-eco,exceptions,14
nqg-eco,hold_slack_ns,0.008406
nqg-eco,max_delays_ns,0.909
nqg-eco,period_ns,0.909
nqg-eco,power_mw,44.7365
nqg-eco,setup_slack_ns,0.00682
nqg-eco,standard_cell_power_mw,20.2635
nqg-eco,synth_cells,52140
nqg-eco,timed_endpoints,42960
nqg-eco,wire_length_um,294041
nqg_1200,bench_cycles,32832
nqg_1200,bench_idle_after_end_ns,28786
nqg_1200,bench_idle_after_start_ns,28453
nqg_1200,bench_idle_end_ns,1080
nqg_1200,bench_idle_start_ns,746
nqg_1200,bench_latency_max,15
nqg_1200,bench_load_end_ns,28430
nqg_1200,bench_load_start_ns,1082
nqg_1200,bench_matrix_cycles,32832
nqg_1200,cell_area_um2,8855.45
nqg_1200,core_area_um2,19599.4
nqg_1200,die_area_um2,20792.4
nqg_1200,excepted_endpoints,424
nqg_1200,exceptions,14
nqg_1200,hold_slack_ns,0.008553
nqg_1200,max_delays_ns,0.833
nqg_1200,period_ns,0.833
nqg_1200,power_mw,48.2124
nqg_1200,setup_slack_ns,0.025712
nqg_1200,standard_cell_power_mw,22.3853
nqg_1200,synth_cells,53668
nqg_1200,timed_endpoints,42960
nqg_1200,wire_length_um,293515
nqg_1200-eco,bench_cycles,32832
nqg_1200-eco,bench_idle_after_end_ns,28786
nqg_1200-eco,bench_idle_after_start_ns,28453
nqg_1200-eco,bench_idle_end_ns,1080
nqg_1200-eco,bench_idle_start_ns,746
nqg_1200-eco,bench_latency_max,15
nqg_1200-eco,bench_load_end_ns,28430
nqg_1200-eco,bench_load_start_ns,1082
nqg_1200-eco,bench_matrix_cycles,32832
nqg_1200-eco,cell_area_um2,8836.35
nqg_1200-eco,core_area_um2,19599.4
nqg_1200-eco,die_area_um2,20792.4
nqg_1200-eco,excepted_endpoints,424
nqg_1200-eco,exceptions,14
nqg_1200-eco,hold_slack_ns,0.008086
nqg_1200-eco,max_delays_ns,0.833
nqg_1200-eco,period_ns,0.833
nqg_1200-eco,power_mw,47.9142
nqg_1200-eco,setup_slack_ns,0.005575
nqg_1200-eco,standard_cell_power_mw,22.0871
nqg_1200-eco,synth_cells,53668
nqg_1200-eco,timed_endpoints,42960
nqg_1200-eco,wire_length_um,293635
