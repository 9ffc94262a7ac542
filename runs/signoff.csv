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
