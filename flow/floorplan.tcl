# Floorplan, macros, pins, taps and power grid of cdf_emulator
source flow/config.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/floorplan
file mkdir $out_dir
set report [open $out_dir/floorplan.txt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

foreach lef [cell_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# Each plain flop becomes the scan flop of its size and flavor in placement, so the utilization counts that now.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  dict for {plain scan} $scan_swap {
    if {[regexp "^${plain}_ASAP7_75t_(\\w+)$" [$master getName] -> suffix]} {
      set twin [$db findMaster ${scan}_ASAP7_75t_$suffix]
      set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 $master]}]
      incr flop_count
    }
  }
}

note "starting utilization"
note [format "  synthesized cells      %9.1f um2" $cell_area]
note [format "  scan flops, %5d       %9.1f um2" $flop_count $scan_area]
note [format "  macros, %2d             %9.1f um2" $macro_count $macro_area]
note [format "  core of the RTL freeze  %7.2f x %.2f um" $core_width $core_height]
note [format "  utilization of that core  %.1f%%" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# macro groups
set lane_regfiles {{} {}}
set saved_small {}
set saved_large {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "fakeregfile_128x64"} {
    foreach pattern $lane_patterns index {0 1} {
      if {[string match $pattern $name]} {
        lset lane_regfiles $index [concat [lindex $lane_regfiles $index] [list $inst]]
      }
    }
  } elseif {$master eq $saved_small_master} {
    lappend saved_small $inst
  } elseif {$master eq $saved_large_master} {
    lappend saved_large $inst
  } else {
    error "macro $name of $master has no place in the floorplan"
  }
}

proc by_name {insts} {
  set named [lmap inst $insts { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

# Within a lane, the sixteen-symbol store takes the middle two pairs and the
# four-symbol banks the outer ones, banks 0 and 1 west.
set lane_rows {}
foreach lane {0 1} {
  set large {}
  set small {}
  foreach inst [by_name [lindex $lane_regfiles $lane]] {
    if {[string match $large_store_pattern [$inst getName]]} {
      lappend large $inst
    } else {
      lappend small $inst
    }
  }
  if {[llength $large] != 4 || [llength $small] != 4} {
    error "lane $lane has [llength $large] sixteen-symbol and [llength $small] four-symbol macros, not 4 and 4"
  }
  lappend lane_rows [concat [lrange $small 0 1] $large [lrange $small 2 3]]
}
if {[llength $saved_small] != 2 || [llength $saved_large] != 2} {
  error "saved store has [llength $saved_small] $saved_small_master and [llength $saved_large] $saved_large_master, not 2 and 2"
}

# place_macro moves a macro up to one M4 pitch so that its pins sit on tracks.
# A macro meant to touch the north edge is asked one pitch lower, so that the
# move keeps it inside the core.
set track_pitch 0.048
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# saved store column
# The column stands flush with the west edge, so that no wall of macros splits
# the lanes' datapath on its way east: placed east of the lane rows, with 8.5 um
# between its stacked 64x256 macros, it took two thirds of a global route's
# overflow. The 256x64 pair stands at the edge, the 64x256 pair east of it
# across a channel, nearest the lanes that it loads; all four face their pins
# east, toward the lanes and the copy logic.
set large_master [$db findMaster $saved_large_master]
set small_master [$db findMaster $saved_small_master]
set large_width [expr {double([$large_master getWidth]) / $dbu}]
set large_height [expr {double([$large_master getHeight]) / $dbu}]
set small_width [expr {double([$small_master getWidth]) / $dbu}]
set small_height [expr {double([$small_master getHeight]) / $dbu}]
set small_x $core_llx
set column_x [expr {$small_x + $small_width + $saved_store_channel}]
lassign [by_name $saved_small] north south
place_at $north $small_x [expr {$core_ury - $small_height - $track_pitch}] MY
place_at $south $small_x $core_lly R180
lassign [by_name $saved_large] north south
place_at $north $column_x [expr {$core_ury - $large_height - $track_pitch}] MY
place_at $south $column_x $core_lly R180
set column_east [expr {$column_x + $large_width}]
note [format "saved store: x %.2f to %.2f um" $small_x $column_east]

# lane rows
# Each pair faces its pins across a shared channel: the west macro is mirrored
# so its pins point east. Lane 1 is lane 0 mirrored about the centre line.
set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set pair_gap [expr {2 * $macro_halo}]
set row_west [expr {$column_east + $saved_store_lane_gap}]
foreach lane {0 1} row $lane_rows {
  if {$lane == 0} {
    set y [expr {$core_ury - $regfile_height - $track_pitch}]
    set orients {MY R0}
  } else {
    set y $core_lly
    set orients {R180 MX}
  }
  set x $row_west
  foreach {west east} $row {
    place_at $west $x $y [lindex $orients 0]
    set x [expr {$x + $regfile_width + $pin_channel}]
    place_at $east $x $y [lindex $orients 1]
    set x [expr {$x + $regfile_width + $pair_gap}]
  }
  set row_east [expr {$x - $pair_gap}]
  note [format "lane %d row: x %.2f to %.2f um, y %.2f" $lane $row_west $row_east $y]
}

# legal macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) > [um $track_pitch]} {
    error "macro [$inst getName] stands off the north and south core edges, so short rows lose their taps"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % [$tech getManufacturingGrid] != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    set gap_x [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax])}]
    set gap_y [expr {max([$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]
    if {max($gap_x, $gap_y) < [um $pair_gap]} {
      error "macros [$inst getName] and [$other getName] stand closer than two halos"
    }
  }
}

# halos
foreach inst $macros {
  odb::dbBox_create $inst [um $macro_halo] [um $macro_halo] [um $macro_halo] [um $macro_halo]
}

# Channels between macros get soft blockages, so global placement leaves them
# to the pins' wiring while repair may still use them.
set channel_max [um 12.0]
set channels 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set far [$other getBBox]
    set low_y [expr {max([$box yMin], [$far yMin])}]
    set high_y [expr {min([$box yMax], [$far yMax])}]
    set gap [expr {[$far xMin] - [$box xMax]}]
    if {$gap > 0 && $gap <= $channel_max && $high_y > $low_y} {
      set blockage [odb::dbBlockage_create $block [$box xMax] $low_y [$far xMin] $high_y]
      $blockage setSoft
      incr channels
    }
    set low_x [expr {max([$box xMin], [$far xMin])}]
    set high_x [expr {min([$box xMax], [$far xMax])}]
    set gap [expr {[$far yMin] - [$box yMax]}]
    if {$gap > 0 && $gap <= $channel_max && $high_x > $low_x} {
      set blockage [odb::dbBlockage_create $block $low_x [$box yMax] $high_x [$far yMin]]
      $blockage setSoft
      incr channels
    }
  }
}
note "soft blockages in $channels channels between macros"

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# pins
proc snap {layer value} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(([um $value] - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / [$tech getDbUnitsPerMicron]}]
}

proc bus_order {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins sit on the die edge; a side's pins alternate over its layers.
proc place_side {side names layers start pitch} {
  global block
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap $layer [expr {$start + $index * $pitch}]]
    switch $side {
      west  { set location [list 0 $along]; set size {0.2 0.024} }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size {0.2 0.024} }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size {0.024 0.2} }
    }
    if {$layer eq "M6"} {
      set size {0.2 0.032}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West and east pins are grouped in front of their lane, centred on its half.
set half_height [expr {$core_height / 2}]
foreach lane {0 1} {
  set centre [expr {$lane == 0 ? $core_lly + 1.5 * $half_height : $core_lly + 0.5 * $half_height}]
  set west [concat sym${lane}_valid [bus_order sym${lane}_data*] sym${lane}_ready]
  set east [concat cost${lane}_valid [bus_order cost${lane}_data*] cost${lane}_ready]
  place_side west $west $west_pin_layers [expr {$centre - $west_pin_pitch * [llength $west] / 2}] $west_pin_pitch
  place_side east $east $east_pin_layers [expr {$centre - $east_pin_pitch * [llength $east] / 2}] $east_pin_pitch
}

# North pins stand over the west gap, where the host interface meets the
# copy datapath and the saved store; core_clk enters at the centre.
set north [concat fabric_clk fabric_rst_n \
  ahb_hsel [bus_order ahb_haddr*] [bus_order ahb_htrans*] ahb_hwrite [bus_order ahb_hsize*] \
  [bus_order ahb_hwdata*] ahb_hready ahb_hreadyout ahb_hresp [bus_order ahb_hrdata*] \
  core_rst_n scan_mode scan_enable [bus_order scan_in*] [bus_order scan_out*]]
set north_start [expr {$column_east + 2.0}]
if {$north_start + $north_pin_pitch * [llength $north] > $core_urx} {
  error "north pins run past the core's east edge"
}
place_side north $north $north_pin_layer $north_start $north_pin_pitch
place_side north core_clk $north_pin_layer [expr {$core_llx + $core_width / 2}] 0

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps repeat five times in a macro pair's period, with one pair centred
# in every pin channel: the short rows there get both rails.
set strap_width 0.12
set strap_spacing 0.072
set pair_period [expr {2 * $regfile_width + $pin_channel + $pair_gap}]
set strap_pitch [expr {$pair_period / 5}]
set channel_centre [expr {$row_west + $regfile_width + $pin_channel / 2 - $core_llx}]
set strap_offset [expr {fmod($channel_centre - $strap_width - $strap_spacing / 2, $strap_pitch)}]
add_pdn_stripe -grid core_grid -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen stacks V6 cuts 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# The macros' supply pins run on M4 across the whole macro; M5 straps pick them up.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# supplies
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

note [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
close $report

write_db $out_dir/$design.odb
