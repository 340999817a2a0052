name,figure,value
nqg,bench_cycles,32832
nqg,bench_idle_after_end_ns,31381
nqg,bench_idle_after_start_ns,31018
nqg,bench_idle_end_ns,1147
nqg,bench_idle_start_ns,784
nqg,bench_latency_max,15
nqg,bench_load_end_ns,30993
nqg,bench_load_start_ns,1149
nqg,bench_matrix_cycles,32832
nqg,cell_area_um2,8792.67
nqg,core_area_um2,19599.4
nqg,die_area_um2,20792.4
nqg,excepted_endpoints,436
nqg,exceptions,14
nqg,hold_slack_ns,0.008096
nqg,max_delays_ns,0.909
nqg,period_ns,0.909
nqg,power_mw,44.8333
nqg,setup_slack_ns,0.028779
nqg,standard_cell_power_mw,20.3576
nqg,synth_cells,52059
nqg,timed_endpoints,43132
nqg,wire_length_um,295236
nqg-eco,bench_cycles,32832
nqg-eco,bench_idle_after_end_ns,31381
nqg-eco,bench_idle_after_start_ns,31018
nqg-eco,bench_idle_end_ns,1147
nqg-eco,bench_idle_start_ns,784
nqg-eco,bench_latency_max,15
nqg-eco,bench_load_end_ns,30993
nqg-eco,bench_load_start_ns,1149
nqg-eco,bench_matrix_cycles,32832
nqg-eco,cell_area_um2,8792.67
nqg-eco,core_area_um2,19599.4
nqg-eco,die_area_um2,20792.4
nqg-eco,excepted_endpoints,436
nqg-eco,exceptions,14
nqg-eco,hold_slack_ns,0.008096
nqg-eco,max_delays_ns,0.909
nqg-eco,period_ns,0.909
nqg-eco,power_mw,44.6272
nqg-eco,setup_slack_ns,0.005531
nqg-eco,standard_cell_power_mw,20.1514
nqg-eco,synth_cells,52059
nqg-eco,timed_endpoints,43132
nqg-eco,wire_length_um,295236
nqg_1200,bench_cycles,32832
nqg_1200,bench_idle_after_end_ns,28796
nqg_1200,bench_idle_after_start_ns,28463
nqg_1200,bench_idle_end_ns,1090
nqg_1200,bench_idle_start_ns,756
nqg_1200,bench_latency_max,15
nqg_1200,bench_load_end_ns,28440
nqg_1200,bench_load_start_ns,1092
nqg_1200,bench_matrix_cycles,32832
nqg_1200,cell_area_um2,8895.08
nqg_1200,core_area_um2,19599.4
nqg_1200,die_area_um2,20792.4
nqg_1200,excepted_endpoints,436
nqg_1200,exceptions,14
nqg_1200,hold_slack_ns,0.009461
nqg_1200,max_delays_ns,0.833
nqg_1200,period_ns,0.833
nqg_1200,power_mw,48.3126
nqg_1200,setup_slack_ns,0.017075
nqg_1200,standard_cell_power_mw,22.4849
nqg_1200,synth_cells,53807
nqg_1200,timed_endpoints,43132
nqg_1200,wire_length_um,297772
nqg_1200-eco,bench_cycles,32832
nqg_1200-eco,bench_idle_after_end_ns,28796
nqg_1200-eco,bench_idle_after_start_ns,28463
nqg_1200-eco,bench_idle_end_ns,1090
nqg_1200-eco,bench_idle_start_ns,756
nqg_1200-eco,bench_latency_max,15
nqg_1200-eco,bench_load_end_ns,28440
nqg_1200-eco,bench_load_start_ns,1092
nqg_1200-eco,bench_matrix_cycles,32832
nqg_1200-eco,cell_area_um2,8895.08
nqg_1200-eco,core_area_um2,19599.4
nqg_1200-eco,die_area_um2,20792.4
nqg_1200-eco,excepted_endpoints,436
nqg_1200-eco,exceptions,14
nqg_1200-eco,hold_slack_ns,0.009461
nqg_1200-eco,max_delays_ns,0.833
nqg_1200-eco,period_ns,0.833
nqg_1200-eco,power_mw,48.1413
nqg_1200-eco,setup_slack_ns,0.00547
nqg_1200-eco,standard_cell_power_mw,22.3137
nqg_1200-eco,synth_cells,53807
nqg_1200-eco,timed_endpoints,43132
nqg_1200-eco,wire_length_um,297772
