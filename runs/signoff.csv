name,figure,value
rcd,bench_bit_latency_cycles,140
rcd,bench_bit_latency_spread_cycles,0
rcd,bench_bits_per_clock,2
rcd,bench_phase_latency_cycles,7
rcd,cell_area_um2,3178.83
rcd,core_area_um2,5262.58
rcd,die_area_um2,5695.31
rcd,excepted_endpoints,0
rcd,exceptions,1
rcd,hold_slack_ns,0.011607
rcd,period_ns,1.176
rcd,power_mw,21.6901
rcd,setup_slack_ns,0.066194
rcd,synth_cells,17689
rcd,timed_endpoints,17575
rcd,wire_length_um,118450
rcd_1g,bench_bit_latency_cycles,140
rcd_1g,bench_bit_latency_spread_cycles,0
rcd_1g,bench_bits_per_clock,2
rcd_1g,bench_phase_latency_cycles,7
rcd_1g,cell_area_um2,3210.36
rcd_1g,core_area_um2,5262.58
rcd_1g,die_area_um2,5695.31
rcd_1g,excepted_endpoints,0
rcd_1g,exceptions,1
rcd_1g,hold_slack_ns,0.01199
rcd_1g,period_ns,1
rcd_1g,power_mw,25.6745
rcd_1g,setup_slack_ns,0.058783
rcd_1g,synth_cells,18309
rcd_1g,timed_endpoints,17752
rcd_1g,wire_length_um,114731
rcd_1g_b,bench_bit_latency_cycles,140
rcd_1g_b,bench_bit_latency_spread_cycles,0
rcd_1g_b,bench_bits_per_clock,2
rcd_1g_b,bench_phase_latency_cycles,7
rcd_1g_b,cell_area_um2,3165.13
rcd_1g_b,core_area_um2,5262.58
rcd_1g_b,die_area_um2,5695.31
rcd_1g_b,excepted_endpoints,0
rcd_1g_b,exceptions,1
rcd_1g_b,hold_slack_ns,0.005345
rcd_1g_b,period_ns,1
rcd_1g_b,power_mw,23.1677
rcd_1g_b,setup_slack_ns,0.069118
rcd_1g_b,synth_cells,18266
rcd_1g_b,timed_endpoints,17909
rcd_1g_b,wire_length_um,118346
rcd_1g_c,bench_bit_latency_cycles,140
rcd_1g_c,bench_bit_latency_spread_cycles,0
rcd_1g_c,bench_bits_per_clock,2
rcd_1g_c,bench_phase_latency_cycles,7
rcd_1g_c,cell_area_um2,3137.57
rcd_1g_c,core_area_um2,4422.77
rcd_1g_c,die_area_um2,4820.51
rcd_1g_c,excepted_endpoints,0
rcd_1g_c,exceptions,1
rcd_1g_c,hold_slack_ns,0.006503
rcd_1g_c,period_ns,1
rcd_1g_c,power_mw,23.0707
rcd_1g_c,setup_slack_ns,0.068176
rcd_1g_c,synth_cells,18266
rcd_1g_c,timed_endpoints,17909
rcd_1g_c,wire_length_um,115473
rcd_1g_eco,bench_bit_latency_cycles,140
rcd_1g_eco,bench_bit_latency_spread_cycles,0
rcd_1g_eco,bench_bits_per_clock,2
rcd_1g_eco,bench_phase_latency_cycles,7
rcd_1g_eco,cell_area_um2,3210.36
rcd_1g_eco,core_area_um2,5262.58
rcd_1g_eco,die_area_um2,5695.31
rcd_1g_eco,excepted_endpoints,0
rcd_1g_eco,exceptions,1
rcd_1g_eco,hold_slack_ns,0.012063
rcd_1g_eco,period_ns,1
rcd_1g_eco,power_mw,25.6748
rcd_1g_eco,setup_slack_ns,0.05877
rcd_1g_eco,synth_cells,18218
rcd_1g_eco,timed_endpoints,17754
rcd_1g_eco,wire_length_um,114816
rcd_eco,bench_bit_latency_cycles,140
rcd_eco,bench_bit_latency_spread_cycles,0
rcd_eco,bench_bits_per_clock,2
rcd_eco,bench_phase_latency_cycles,7
rcd_eco,cell_area_um2,3187.44
rcd_eco,core_area_um2,5262.58
rcd_eco,die_area_um2,5695.31
rcd_eco,excepted_endpoints,0
rcd_eco,exceptions,1
rcd_eco,hold_slack_ns,0.010548
rcd_eco,period_ns,1.176
rcd_eco,power_mw,21.7043
rcd_eco,setup_slack_ns,0.066193
rcd_eco,synth_cells,17740
rcd_eco,timed_endpoints,17640
rcd_eco,wire_length_um,121521
