# Ports, derates and crossings of cdf_emulator for chip integration, shared by both modes (ps, fF)

# The block's clock tree is built, and its Liberty models hold its insertion delay.
set_propagated_clock [all_clocks]

# drivers and loads
# The Liberty models are written without these two lines, because write_timing_model
# counts a port's driving cell into its arcs. The chip's own drivers then count once.
# The models are timed at the slew that these drivers give at each pin instead.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_load 2 [get_ports {sym0_ready sym1_ready}]
set_load 10 [get_ports {cost0_valid cost0_data* cost1_valid cost1_data*}]
set_load 4 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_load 2 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit gives the macros a typical view only, so they take 10%. They are inside the block and absent where only the models are read.
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */$macro]
}
# The block's Liberty models already hold these derates, the late model on its
# setup and clock-to-output arcs and the early model on its hold and
# clock-to-output arcs, so the models are left underated.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells -quiet */cdf_emulator]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells -quiet */cdf_emulator]

# Port budgets count from the clock's edge at the block's pin. The block's own
# sign-off counts them from its registers' mean clock arrival instead.

# west edge, symbol intake from the abutting entropy stage
set_input_delay -clock core_clk -max 450 [get_ports {sym0_valid sym0_data* sym1_valid sym1_data*}]
set_input_delay -clock core_clk -min 0 [get_ports {sym0_valid sym0_data* sym1_valid sym1_data*}]
set_output_delay -clock core_clk -max 450 [get_ports {sym0_ready sym1_ready}]
set_output_delay -clock core_clk -min 0 [get_ports {sym0_ready sym1_ready}]

# east edge, cost messages to mode decision across a channel
set_input_delay -clock core_clk -max 650 [get_ports {cost0_ready cost1_ready}]
set_input_delay -clock core_clk -min 0 [get_ports {cost0_ready cost1_ready}]
set_output_delay -clock core_clk -max 650 [get_ports {cost0_valid cost0_data* cost1_valid cost1_data*}]
set_output_delay -clock core_clk -min 0 [get_ports {cost0_valid cost0_data* cost1_valid cost1_data*}]

# north edge, AHB-Lite on the fabric clock
set_input_delay -clock fabric_clk -max 1100 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay -clock fabric_clk -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay -clock fabric_clk -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay -clock fabric_clk -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# resets
# core_rst_n asserts asynchronously: it clears the reset synchronizer and, through it, gates the port handshakes. One core period bounds its spread.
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
