name,figure,value
meerane_bse,bench_cycles_per_symbol,3168
meerane_bse,bench_latency_cycles,8
meerane_bse,cell_area_um2,8694.1
meerane_bse,core_area_um2,24794.9
meerane_bse,die_area_um2,36506.8
meerane_bse,excepted_endpoints,0
meerane_bse,exceptions,3
meerane_bse,hold_slack_ns,0.007007
meerane_bse,period_ns,0.889
meerane_bse,power_mw,43.2994
meerane_bse,setup_slack_ns,0.023567
meerane_bse,synth_cells,48325
meerane_bse,timed_endpoints,60153
meerane_bse,wire_length_um,430000
