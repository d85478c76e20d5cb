name,figure,value
meerane_bse,bench_cycles_per_symbol,3168
meerane_bse,bench_latency_cycles,8
meerane_bse,cell_area_um2,8770.73
meerane_bse,core_area_um2,24794.9
meerane_bse,die_area_um2,36506.8
meerane_bse,excepted_endpoints,0
meerane_bse,exceptions,3
meerane_bse,hold_slack_ns,0.007087
meerane_bse,period_ns,0.889
meerane_bse,power_mw,43.7733
meerane_bse,setup_slack_ns,0.019085
meerane_bse,synth_cells,49192
meerane_bse,timed_endpoints,60108
meerane_bse,wire_length_um,443984
meerane_bse_1g2,bench_cycles_per_symbol,3168
meerane_bse_1g2,bench_latency_cycles,8
meerane_bse_1g2,cell_area_um2,8871.81
meerane_bse_1g2,core_area_um2,24794.9
meerane_bse_1g2,die_area_um2,36506.8
meerane_bse_1g2,excepted_endpoints,0
meerane_bse_1g2,exceptions,3
meerane_bse_1g2,hold_slack_ns,0.007455
meerane_bse_1g2,period_ns,0.833
meerane_bse_1g2,power_mw,45.4168
meerane_bse_1g2,setup_slack_ns,0.02778
meerane_bse_1g2,synth_cells,49595
meerane_bse_1g2,timed_endpoints,59715
meerane_bse_1g2,wire_length_um,435648
meerane_bse_1g2_m1,bench_cycles_per_symbol,3168
meerane_bse_1g2_m1,bench_latency_cycles,8
meerane_bse_1g2_m1,cell_area_um2,8871.81
meerane_bse_1g2_m1,core_area_um2,24794.9
meerane_bse_1g2_m1,die_area_um2,36506.8
meerane_bse_1g2_m1,excepted_endpoints,0
meerane_bse_1g2_m1,exceptions,3
meerane_bse_1g2_m1,hold_slack_ns,0.007455
meerane_bse_1g2_m1,period_ns,0.833
meerane_bse_1g2_m1,power_mw,45.4176
meerane_bse_1g2_m1,setup_slack_ns,0.02778
meerane_bse_1g2_m1,synth_cells,49553
meerane_bse_1g2_m1,timed_endpoints,59723
meerane_bse_1g2_m1,wire_length_um,436139
meerane_bse_p3,bench_cycles_per_symbol,3168
meerane_bse_p3,bench_latency_cycles,8
meerane_bse_p3,cell_area_um2,10581.2
meerane_bse_p3,core_area_um2,43520.7
meerane_bse_p3,die_area_um2,45349.6
meerane_bse_p3,excepted_endpoints,0
meerane_bse_p3,exceptions,3
meerane_bse_p3,hold_slack_ns,0.008689
meerane_bse_p3,period_ns,0.889
meerane_bse_p3,power_mw,55.0187
meerane_bse_p3,setup_slack_ns,0.023429
meerane_bse_p3,synth_cells,59272
meerane_bse_p3,timed_endpoints,72539
meerane_bse_p3,wire_length_um,584381
meerane_bse_p3_r16,bench_cycles_per_symbol,3168
meerane_bse_p3_r16,bench_latency_cycles,8
meerane_bse_p3_r16,cell_area_um2,10699.8
meerane_bse_p3_r16,core_area_um2,43520.7
meerane_bse_p3_r16,die_area_um2,45349.6
meerane_bse_p3_r16,excepted_endpoints,0
meerane_bse_p3_r16,exceptions,3
meerane_bse_p3_r16,hold_slack_ns,0.005305
meerane_bse_p3_r16,period_ns,0.889
meerane_bse_p3_r16,power_mw,55.1949
meerane_bse_p3_r16,setup_slack_ns,0.013125
meerane_bse_p3_r16,synth_cells,59770
meerane_bse_p3_r16,timed_endpoints,73029
meerane_bse_p3_r16,wire_length_um,590344
