# cdf_emulator scan shift mode for chip integration (ps, fF)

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

# scan ports, 30% of the shifting clock's period each way
set_input_delay -clock core_clk -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock fabric_clk -max 3000 [get_ports {scan_in[7]}]
set_input_delay -clock fabric_clk -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock fabric_clk -max 3000 [get_ports {scan_out[7]}]
set_output_delay -clock fabric_clk -min 0 [get_ports {scan_out[7]}]

source flow/constraints/handoff_interface.sdc
