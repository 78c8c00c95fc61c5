# Krabi-CDF: limits of the specification for the flat block cdf_emulator.
# SS is 0.63 V and 100 C; the kit's default corners (SS, TT, FF) apply.
kind = "block"
kit = "asap7"

# About 50,000 cells are planned.
cells = 50000

[limits]
ir_drop_pct = 3

# M8 and M9 belong to the chip grid.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Functional clocks, 800 MHz and 400 MHz, asynchronous to each other
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# West edge: symbol intake from the abutting entropy stage
[[timing.port]]
name = "sym*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# East edge: cost messages to mode decision across a channel
[[timing.port]]
name = "cost*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# North edge: AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports in both modes: the tester and the chip's scan routing take 30%
# of the shifting clock's period each way.
[[timing.port]]
name = "scan_in*"
modes = ["func", "scan_shift"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
modes = ["func", "scan_shift"]
output_pct = [0, 30]

# Each SRAM is taken as accessed every cycle.
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0 }

# One symbol per lane per cycle, sustained (FIGURE lane_symbols_per_cycle)
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 1.0

# Accept to cost message, single-pass arrays, no back-pressure (FIGURE latency_cycles)
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 52% starting utilization at 3:1 gives a die of
# 310.50 x 106.38 um.
[[goal]]
figure = "die_area_um2"
min = 33030
max = 33031
