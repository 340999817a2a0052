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
nqg,cell_area_um2,8614.05
nqg,core_area_um2,19599.4
nqg,die_area_um2,20792.4
nqg,excepted_endpoints,408
nqg,exceptions,14
nqg,hold_slack_ns,0.007912
nqg,max_delays_ns,0.909
nqg,period_ns,0.909
nqg,power_mw,51.5551
nqg,setup_slack_ns,0.020513
nqg,synth_cells,49963
nqg,timed_endpoints,42800
nqg,wire_length_um,279479
nqg-eco,bench_cycles,32832
nqg-eco,bench_idle_after_end_ns,31371
nqg-eco,bench_idle_after_start_ns,31008
nqg-eco,bench_idle_end_ns,1137
nqg-eco,bench_idle_start_ns,774
nqg-eco,bench_latency_max,15
nqg-eco,bench_load_end_ns,30983
nqg-eco,bench_load_start_ns,1139
nqg-eco,bench_matrix_cycles,32832
nqg-eco,cell_area_um2,8614.05
nqg-eco,core_area_um2,19599.4
nqg-eco,die_area_um2,20792.4
nqg-eco,excepted_endpoints,408
nqg-eco,exceptions,14
nqg-eco,hold_slack_ns,0.007912
nqg-eco,max_delays_ns,0.909
nqg-eco,period_ns,0.909
nqg-eco,power_mw,51.3742
nqg-eco,setup_slack_ns,0.009397
nqg-eco,synth_cells,49963
nqg-eco,timed_endpoints,42800
nqg-eco,wire_length_um,279479
