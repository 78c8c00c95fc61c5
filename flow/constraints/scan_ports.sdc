# Scan ports of cdf_emulator, once the chains drive them (ps)

source /opt/signoff/sdc.tcl

# Chains 0 to 6 shift on core_clk and chain 7 on fabric_clk. The tester and
# the chip's scan routing take 30% of the clock's period each way, in each mode.
foreach {clock chains} {core_clk {0 1 2 3 4 5 6} fabric_clk {7}} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
  set outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# scan output load
set_load 2 [get_ports scan_out*]
