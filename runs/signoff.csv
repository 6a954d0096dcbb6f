name,figure,value
helmsley_p2p,bench_core_rate_pct,100
helmsley_p2p,bench_cycles,8298
helmsley_p2p,bench_hit_latency_cycles,12
helmsley_p2p,bench_line_rate_pct,100.02
helmsley_p2p,cell_area_um2,20948.2
helmsley_p2p,core_area_um2,62780.3
helmsley_p2p,die_area_um2,63867.4
helmsley_p2p,excepted_endpoints,4070
helmsley_p2p,exceptions,13
helmsley_p2p,hold_slack_ns,0.007623
helmsley_p2p,max_delays_ns,0.90909
helmsley_p2p,period_ns,0.90909
helmsley_p2p,power_mw,245.687
helmsley_p2p,setup_slack_ns,0.032893
helmsley_p2p,synth_cells,87996
helmsley_p2p,timed_endpoints,153219
helmsley_p2p,wire_length_um,951973
