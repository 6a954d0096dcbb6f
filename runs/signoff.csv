name,figure,value
helmsley_p2p,bench_core_rate_pct,100.02
helmsley_p2p,bench_cycles,8264
helmsley_p2p,bench_hit_latency_cycles,12
helmsley_p2p,bench_line_rate_pct,99.98
helmsley_p2p,cell_area_um2,21561.8
helmsley_p2p,core_area_um2,62780.3
helmsley_p2p,die_area_um2,63867.4
helmsley_p2p,excepted_endpoints,4072
helmsley_p2p,exceptions,13
helmsley_p2p,hold_slack_ns,0.008773
helmsley_p2p,max_delays_ns,0.90909
helmsley_p2p,period_ns,0.90909
helmsley_p2p,power_mw,246.349
helmsley_p2p,setup_slack_ns,0.038414
helmsley_p2p,synth_cells,89605
helmsley_p2p,timed_endpoints,155934
helmsley_p2p,wire_length_um,978405
helmsley_p2p_g12,bench_core_rate_pct,100
helmsley_p2p_g12,bench_cycles,8868
helmsley_p2p_g12,bench_hit_latency_cycles,13
helmsley_p2p_g12,bench_line_rate_pct,100
helmsley_p2p_g12,cell_area_um2,21473
helmsley_p2p_g12,core_area_um2,62780.3
helmsley_p2p_g12,die_area_um2,63867.4
helmsley_p2p_g12,excepted_endpoints,4072
helmsley_p2p_g12,exceptions,13
helmsley_p2p_g12,hold_slack_ns,0.010032
helmsley_p2p_g12,max_delays_ns,0.8333
helmsley_p2p_g12,period_ns,0.8333
helmsley_p2p_g12,power_mw,259.481
helmsley_p2p_g12,setup_slack_ns,0.028931
helmsley_p2p_g12,synth_cells,89964
helmsley_p2p_g12,timed_endpoints,155934
helmsley_p2p_g12,wire_length_um,974680
