name,figure,value
naics,bench_full_rate_latency_cycles,124
naics,bench_lanes,1
naics,bench_latency_cycles,35
naics,bench_re_per_kcycle,125
naics,cell_area_um2,15890.3
naics,core_area_um2,97333.7
naics,die_area_um2,100124
naics,excepted_endpoints,424
naics,exceptions,16
naics,hold_slack_ns,0.001597
naics,lane_re_per_kcycle,125
naics,max_delays_ns,2.2221
naics,period_ns,0.7407
naics,power_mw,200.954
naics,setup_slack_ns,-0.499856
naics,synth_cells,83113
naics,timed_endpoints,84318
naics,wire_length_um,2.04979e+06
