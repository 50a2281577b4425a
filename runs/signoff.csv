name,figure,value
l1d_bank,bench_hit_bytes_per_cycle,128
l1d_bank,bench_hit_latency_cycles,7
l1d_bank,bench_prefetch_under_load_pct,63
l1d_bank,cell_area_um2,4260.16
l1d_bank,core_area_um2,17824.1
l1d_bank,die_area_um2,19019.9
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,6
l1d_bank,hold_slack_ns,0.005514
l1d_bank,period_ns,0.943
l1d_bank,power_mw,80.7973
l1d_bank,setup_slack_ns,0.007309
l1d_bank,synth_cells,24214
l1d_bank,timed_endpoints,33402
l1d_bank,wire_length_um,274858
l1d_bank_b0,bench_hit_bytes_per_cycle,128
l1d_bank_b0,bench_hit_latency_cycles,7
l1d_bank_b0,bench_prefetch_under_load_pct,63
l1d_bank_b0,cell_area_um2,4261.43
l1d_bank_b0,core_area_um2,17824.1
l1d_bank_b0,die_area_um2,19019.9
l1d_bank_b0,excepted_endpoints,0
l1d_bank_b0,exceptions,6
l1d_bank_b0,hold_slack_ns,0.00486
l1d_bank_b0,period_ns,0.943
l1d_bank_b0,power_mw,80.7983
l1d_bank_b0,setup_slack_ns,0.013105
l1d_bank_b0,synth_cells,24214
l1d_bank_b0,timed_endpoints,33402
l1d_bank_b0,wire_length_um,274489
l1d_top,bench_hit_bytes_per_cycle,128
l1d_top,bench_hit_latency_cycles,7
l1d_top,bench_prefetch_under_load_pct,63
l1d_top,cell_area_um2,8014.04
l1d_top,core_area_um2,154509
l1d_top,die_area_um2,158506
l1d_top,excepted_endpoints,84
l1d_top,exceptions,12
l1d_top,hold_slack_ns,0.009121
l1d_top,max_delays_ns,0.943
l1d_top,period_ns,0.943
l1d_top,power_mw,374.051
l1d_top,setup_slack_ns,0.015104
l1d_top,synth_cells,27167
l1d_top,timed_endpoints,59408
l1d_top,wire_length_um,1.03676e+06
l1d_top_b0,b0_changed_pct,1.55107
l1d_top_b0,b0_moved_pct,0.175452
l1d_top_b0,bench_hit_bytes_per_cycle,128
l1d_top_b0,bench_hit_latency_cycles,7
l1d_top_b0,bench_prefetch_under_load_pct,63
l1d_top_b0,cell_area_um2,8039.75
l1d_top_b0,core_area_um2,154509
l1d_top_b0,die_area_um2,158506
l1d_top_b0,excepted_endpoints,84
l1d_top_b0,exceptions,12
l1d_top_b0,hold_slack_ns,0.003555
l1d_top_b0,max_delays_ns,0.943
l1d_top_b0,period_ns,0.943
l1d_top_b0,power_mw,374.112
l1d_top_b0,setup_slack_ns,0.008336
l1d_top_b0,synth_cells,27167
l1d_top_b0,timed_endpoints,59408
l1d_top_b0,wire_length_um,1.03794e+06
