name,figure,value
meerane_bse,bench_cycles_per_symbol,3168
meerane_bse,bench_latency_cycles,8
meerane_bse,cell_area_um2,9105.33
meerane_bse,core_area_um2,24794.9
meerane_bse,die_area_um2,36506.8
meerane_bse,excepted_endpoints,0
meerane_bse,exceptions,3
meerane_bse,hold_slack_ns,0.007099
meerane_bse,period_ns,0.889
meerane_bse,power_mw,71.327
meerane_bse,setup_slack_ns,0.023113
meerane_bse,synth_cells,49583
meerane_bse,timed_endpoints,61335
meerane_bse,wire_length_um,398792
