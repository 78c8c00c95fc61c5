# Flow settings for cdf_emulator, sourced by every stage from the project root

set design cdf_emulator
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t

# Flops, tie cells and clock buffers come from the first flavor named.
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set primary_suffix [dict get $vt_suffix [lindex $vt_flavors 0]]

set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

proc corner_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The kit gives the macros a typical view only; the SDC derates them.
proc macro_libs {} {
  global lib_dir macro_masters
  return [lmap name $macro_masters { string cat $lib_dir/$name.lib }]
}

proc cell_lefs {} {
  global lef_dir vt_flavors vt_suffix macro_masters
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    lappend lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  foreach name $macro_masters {
    lappend lefs $lef_dir/$name.lef
  }
  return $lefs
}

# Every supply pin must be on its net once cells are added.
proc check_supplies {} {
  global_connect
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins unconnected, first [lindex $floating 0]"
  }
}

# synthesis
# DFFHQx4 has no scan twin, and the platform's own list bars the weak cells, scan flops and clock gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_period_ps 1250
set tie_high TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low TIELOx1_ASAP7_75t_$primary_suffix
set pass_buffer BUFx2_ASAP7_75t_$primary_suffix

# floorplan
# The outline stays the one fixed at the RTL freeze (52% starting utilization at 3:1), so that
# a netlist with fewer cells keeps release 1.0's die, pins and straps.
set core_width 306.18
set core_height 102.06
set start_utilization 0.52
set aspect_ratio 3.0
set core_margin 2.16
set macro_halo 1.5
set pin_channel 6.2
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix

# Macro groups by hierarchical name, one pattern for each role
set lane_patterns {*lane0* *lane1*}
set large_store_pattern *large*
set saved_small_master fakeram_256x64
set saved_large_master fakeram7_64x256
# The saved store's column stands at the west edge; the channel lies between
# its two pairs. The gap between it and the lane rows holds the copy datapath,
# the host interface and the intakes, so that only the update loops sit
# between the rows.
set saved_store_channel 10.0
set saved_store_lane_gap 30.0

# pins
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set north_pin_layer M5
set east_pin_pitch 0.24
set west_pin_pitch 0.48
set north_pin_pitch 0.48

# power grid
set grid_top_layer M7

# global route
# M8 and M9 belong to the chip grid. Clock nets stay on M4 and above, where
# the resistance is lower. The west-to-east buses load the horizontal layers
# in the band between the lane rows. At 0.25 on M2 and 0.10 on M4 the router
# filled the band's M2 to 65% and its M4 to 84% of their tracks, and the
# detailed router left most of its violations there on M2, the cells' pin
# access layer, and M4, while M6 over the lane rows, above the macros'
# blockages, stayed half used. M2 and M4 now keep more of their tracks back,
# and the longest buses climb to M6 over the rows.
proc global_route_layers {} {
  global routing_top_layer
  set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
  set_global_routing_layer_adjustment M2-$routing_top_layer 0.25
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M6 0.10
}

# fill
# Fill and decaps go in before the router, which then keeps its wires clear of
# them; decaps added after routing can break spacing to the wires. Each
# flavor's fill sits beside its own cells, so that implants stay whole.
set fill_cells {FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_}
proc insert_fill {} {
  global fill_cells vt_flavors vt_suffix
  set fill_masters {}
  foreach vt $vt_flavors {
    foreach cell $fill_cells {
      lappend fill_masters $cell[dict get $vt_suffix $vt]
    }
  }
  filler_placement $fill_masters
  check_placement
  global_connect
}

# placement
set place_density 0.60
# Regions for the port registers reach this far in from the saved store's
# column (west) and the core edge (east), and this far past the pins' span.
set port_region_depth 12.0
set port_region_margin 4.0
set timing_reweight_overflow {30}
# Inputs with no input delay: the asynchronous resets, and scan data until the chains exist
set undelayed_inputs {core_rst_n fabric_rst_n scan_in*}
set clock_wire_layer M5

# scan
set scan_chains 8
set scan_chains_by_clock {core_clk 7 fabric_clk 1}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# limits held by the floorplan check
set slvt_share_max 0.32
set routing_top_layer M7
