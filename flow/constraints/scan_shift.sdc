# cdf_emulator scan shift mode (ps, fF)

# both clocks shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# test inputs
# Shift holds scan_mode high, so the port resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_enable high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

source flow/constraints/interface.sdc
