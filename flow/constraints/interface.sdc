# Ports, resets and crossings of cdf_emulator, shared by every mode (ps, fF)

# A second reading after the clock tree times the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {sym0_ready sym1_ready}]
set_load 10 [get_ports {cost0_valid cost0_data* cost1_valid cost1_data*}]
set_load 4 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# west edge, symbol intake
set_input_delay {*}$core_arrival -max 450 [get_ports {sym0_valid sym0_data* sym1_valid sym1_data*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {sym0_valid sym0_data* sym1_valid sym1_data*}]
set_output_delay {*}$core_arrival -max 450 [get_ports {sym0_ready sym1_ready}]
set_output_delay {*}$core_arrival -min 0 [get_ports {sym0_ready sym1_ready}]

# east edge, cost messages
set_input_delay {*}$core_arrival -max 650 [get_ports {cost0_ready cost1_ready}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cost0_ready cost1_ready}]
set_output_delay {*}$core_arrival -max 650 [get_ports {cost0_valid cost0_data* cost1_valid cost1_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {cost0_valid cost0_data* cost1_valid cost1_data*}]

# north edge, AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_arrival -max 1100 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1100 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# resets
# core_rst_n asserts asynchronously: it clears the reset synchronizer and, through it, gates the port handshakes. One core period bounds its spread; hold has no meaning for it.
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset, its bound above stays.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n asserts asynchronously, as the core reset does, within one fabric period.
set_max_delay [get_property [get_clocks fabric_clk] period] -ignore_clock_latency -from [get_ports fabric_rst_n]
# No hold check on the asynchronous fabric reset, its bound above stays.
set_false_path -hold -from [get_ports fabric_rst_n]

# clock crossings
# Fabric to core ends on two-flop synchronizers and on registers loaded only after a synchronized request. One core period keeps the held data ahead of the request's second stage.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric ends on two-flop synchronizers and on reply registers read after a synchronized acknowledge. One fabric period keeps the reply ahead of the acknowledge's second stage.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
