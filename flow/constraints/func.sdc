# cdf_emulator functional mode (ps, fF)

# core clock, 800 MHz
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock, 400 MHz, asynchronous to the core clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# test inputs
# Scan is off in functional mode: the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional mode: clock gates follow their enables and flops take D.
set_case_analysis 0 [get_ports scan_enable]

source flow/constraints/interface.sdc
