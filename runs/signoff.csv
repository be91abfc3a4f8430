name,figure,value
naics,bench_dmrs_end_latency_cycles,36
naics,bench_full_rate_latency_cycles,124
naics,bench_lanes,1
naics,bench_latency_cycles,35
naics,bench_pacing_1_symbol_latency_cycles,34
naics,bench_pacing_2_symbol_latency_cycles,34
naics,bench_pacing_3_symbol_latency_cycles,34
naics,bench_pacing_4_symbol_latency_cycles,34
naics,bench_pacing_full_rate_latency_cycles,117
naics,bench_pacing_pilot_latency_cycles,35
naics,bench_partial_close_latency_cycles,35
naics,bench_pilot_end_latency_cycles,36
naics,bench_pilot_position_latency_cycles,36
naics,bench_pilot_rate_re_per_kcycle,125
naics,bench_pilot_symbol_full_rate_latency_cycles,124
naics,bench_pilot_symbol_latency_cycles,35
naics,bench_re_per_kcycle,125
naics,bench_single_prb_nr_re_per_kcycle,125
naics,bench_single_prb_re_per_kcycle,125
naics,bench_single_symbol_pilot_re_per_kcycle,126
naics,bench_single_symbol_re_per_kcycle,126
naics,cell_area_um2,16990.9
naics,core_area_um2,97333.7
naics,die_area_um2,100124
naics,excepted_endpoints,422
naics,exceptions,16
naics,hold_slack_ns,0.003747
naics,lane_re_per_kcycle,125
naics,max_delays_ns,2.2221
naics,period_ns,0.7407
naics,power_mw,86.9349
naics,setup_slack_ns,-0.011608
naics,synth_cells,84753
naics,timed_endpoints,80244
naics,wire_length_um,2.08673e+06
naics_b0,bench_dmrs_end_latency_cycles,36
naics_b0,bench_full_rate_latency_cycles,124
naics_b0,bench_lanes,1
naics_b0,bench_latency_cycles,35
naics_b0,bench_pacing_1_symbol_latency_cycles,34
naics_b0,bench_pacing_2_symbol_latency_cycles,34
naics_b0,bench_pacing_3_symbol_latency_cycles,34
naics_b0,bench_pacing_4_symbol_latency_cycles,34
naics_b0,bench_pacing_full_rate_latency_cycles,117
naics_b0,bench_pacing_pilot_latency_cycles,35
naics_b0,bench_partial_close_latency_cycles,35
naics_b0,bench_pilot_end_latency_cycles,36
naics_b0,bench_pilot_position_latency_cycles,36
naics_b0,bench_pilot_rate_re_per_kcycle,125
naics_b0,bench_pilot_symbol_full_rate_latency_cycles,124
naics_b0,bench_pilot_symbol_latency_cycles,35
naics_b0,bench_re_per_kcycle,125
naics_b0,bench_single_prb_nr_re_per_kcycle,125
naics_b0,bench_single_prb_re_per_kcycle,125
naics_b0,bench_single_symbol_pilot_re_per_kcycle,126
naics_b0,bench_single_symbol_re_per_kcycle,126
naics_b0,cell_area_um2,17009.9
naics_b0,cells_changed,2356
naics_b0,core_area_um2,97333.7
naics_b0,die_area_um2,100124
naics_b0,excepted_endpoints,422
naics_b0,exceptions,16
naics_b0,hold_slack_ns,1.9e-05
naics_b0,lane_re_per_kcycle,125
naics_b0,max_delays_ns,2.1276
naics_b0,period_ns,0.7092
naics_b0,power_mw,88.8169
naics_b0,setup_slack_ns,-0.042337
naics_b0,synth_cells,84753
naics_b0,timed_endpoints,80244
naics_b0,wire_length_um,2.08777e+06
