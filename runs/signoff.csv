name,figure,value
cdf_emulator,bench_lane_symbols_per_cycle,1
cdf_emulator,bench_latency_cycles,9
cdf_emulator,bench_latency_lane0_cycles,9
cdf_emulator,bench_latency_lane0_min_cycles,9
cdf_emulator,bench_latency_lane1_cycles,9
cdf_emulator,bench_latency_lane1_min_cycles,9
cdf_emulator,cell_area_um2,8187.56
cdf_emulator,core_area_um2,31248.7
cdf_emulator,die_area_um2,33031
cdf_emulator,excepted_endpoints,5828
cdf_emulator,exceptions,12
cdf_emulator,hold_slack_ns,0.00326
cdf_emulator,max_delays_ns,13.75
cdf_emulator,period_ns,1.25
cdf_emulator,power_mw,132.257
cdf_emulator,setup_slack_ns,0.00574
cdf_emulator,synth_cells,46176
cdf_emulator,timed_endpoints,47870
cdf_emulator,wire_length_um,578903
