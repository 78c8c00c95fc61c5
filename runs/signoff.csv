name,figure,value
cdf_emulator,bench_lane_symbols_per_cycle,1
cdf_emulator,bench_latency_cycles,6
cdf_emulator,bench_latency_lane0_cycles,6
cdf_emulator,bench_latency_lane0_min_cycles,6
cdf_emulator,bench_latency_lane1_cycles,6
cdf_emulator,bench_latency_lane1_min_cycles,6
cdf_emulator,cell_area_um2,6739.74
cdf_emulator,core_area_um2,31248.7
cdf_emulator,die_area_um2,33031
cdf_emulator,excepted_endpoints,5792
cdf_emulator,exceptions,12
cdf_emulator,hold_slack_ns,0.003302
cdf_emulator,max_delays_ns,13.75
cdf_emulator,period_ns,1.25
cdf_emulator,power_mw,130.664
cdf_emulator,setup_slack_ns,0.009608
cdf_emulator,synth_cells,40100
cdf_emulator,timed_endpoints,38006
cdf_emulator,wire_length_um,570107
