# Floorplan and scan targets of cdf_emulator, held against a placed database or DEF
# Run from the project root: openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_INPUT set to the .odb or .def, and CHECK_FLOORPLAN_REPORT to the
# floorplan stage's report.
source flow/config.tcl

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set input $::env(CHECK_INPUT)
foreach lef [cell_lefs] {
  read_lef $lef
}
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_db $input
}
foreach lib [concat [corner_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_sdc flow/constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline and utilization
# The outline is the one fixed at the RTL freeze, whatever the netlist.
set width [um [$core dx]]
set height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set frozen [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001
  && abs($die_width - ($core_width + 2 * $core_margin)) < 0.001 && abs($die_height - ($core_height + 2 * $core_margin)) < 0.001}]
result outline [expr {$frozen && abs($width / $height - $aspect_ratio) < 0.02 * $aspect_ratio}] \
  [format "core %.2f x %.2f um, die %.2f x %.2f um, %.3f:1, long side west to east, RTL freeze outline %.2f x %.2f um" \
    $width $height $die_width $die_height [expr {$width / $height}] $core_width $core_height]

# The netlist must fit the frozen outline at no more than the utilization that fixed it.
set report [open $::env(CHECK_FLOORPLAN_REPORT)]
set text [read $report]
close $report
if {[regexp {utilization of that core\s+([\d.]+)%} $text -> start]} {
  result start_utilization [expr {$start <= 100 * $start_utilization + 0.5 && $start_utilization == 0.52}] \
    [format "%.1f%% at the floorplan, in the outline fixed at %.0f%%" $start [expr {100 * $start_utilization}]]
} else {
  result start_utilization 0 "no utilization line in $::env(CHECK_FLOORPLAN_REPORT)"
  set start 0
}

# Fill and decaps of a routed database only take up what is left, so they
# count neither here nor in the flavor mix.
proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Taps, repair and the tree add some points of utilization before routing; past
# about 68% the routers start to overflow.
set placed [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
result placed_utilization [expr {$placed >= $start - 1 && $placed <= 68}] \
  [format "%.1f%% of the core after placement, cells, taps and macros, at most 68%%" $placed]

# macros
set regfiles {}
set legal 1
set detail "[llength $macros] macros inside the core"
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    set detail "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    set legal 0
    set detail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
result macro_count [expr {[llength $macros] == 20 && [llength $regfiles] == 16}] "[llength $macros] macros, [llength $regfiles] regfiles"
result macro_placement $legal $detail

# halos and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set ok 1
set detail "every macro has a $macro_halo um halo"
foreach inst $macros {
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
    set ok 0
    set detail "[$inst getName] has no halo of $macro_halo um"
  }
}
result halos $ok $detail

set intruders 0
set example ""
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
      incr intruders
      set example "[$cell getName] inside the halo of [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
      incr intruders
      set example "row [$row getName] inside the halo of [$inst getName]"
    }
  }
}
result keep_outs [expr {$intruders == 0}] [expr {$intruders ? "$intruders intrusions, e.g. $example" : "no cell or row within any halo"}]

set channels 0
set covered 0
set example ""
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set far [$other getBBox]
    set gap [expr {[$far xMin] - [$box xMax]}]
    set low [expr {max([$box yMin], [$far yMin])}]
    set high [expr {min([$box yMax], [$far yMax])}]
    if {$gap <= 0 || $gap > 12 * $dbu || $high <= $low} continue
    incr channels
    set found 0
    foreach area $soft {
      if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$far xMin] && [$area yMin] <= $low && [$area yMax] >= $high} {
        set found 1
      }
    }
    if {$found} {
      incr covered
    } else {
      set example "between [$inst getName] and [$other getName]"
    }
  }
}
result channel_blockages [expr {$channels > 0 && $covered == $channels}] \
  "$covered of $channels west-east channels between macros under a soft blockage $example"

# Macro orientation: a regfile's pins (its west edge in R0) face a regfile
# across a pin channel, whose pins face back; the saved store faces east,
# toward the lanes.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list west [$box xMin]]
  }
  if {[$inst getOrient] in {MY R180}} {
    return [list east [$box xMax]]
  }
  return [list none 0]
}
set ok 1
set detail "every regfile faces a partner across its pin channel; the saved store faces east"
foreach inst $regfiles {
  lassign [pin_edge $inst] side edge
  set partner ""
  foreach other $regfiles {
    lassign [pin_edge $other] other_side other_edge
    set box [$inst getBBox]
    set far [$other getBBox]
    if {[$far yMin] != [$box yMin]} continue
    set gap [expr {$side eq "east" ? $other_edge - $edge : $edge - $other_edge}]
    if {$side ne $other_side && $side ne "none" && $gap > 0 && $gap <= ($pin_channel + 0.5) * $dbu} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    set ok 0
    set detail "[$inst getName] ([$inst getOrient]) has its pins toward no partner"
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" && [$inst getOrient] ni {MY R180}} {
    set ok 0
    set detail "[$inst getName] ([$inst getOrient]) does not face east"
  }
}
result macro_orientation $ok $detail

# pins
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc layer_of {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [[[lindex $boxes 0] getTechLayer] getName]
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set column_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $saved_large_master} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[layer_of $bterm] ne $grid_top_layer} {
      lappend errors "$name has its grid pins on [layer_of $bterm], not $grid_top_layer"
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend errors "$name has no pin"
    continue
  }
  set side [side_of $bterm]
  set layer [layer_of $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(sym|cost)(\d)_} $name -> kind lane]} {
    set want [expr {$kind eq "sym" ? "west" : "east"}]
    set half [expr {$lane == 0 ? $y > $centre_y : $y < $centre_y}]
    if {$side ne $want || $layer ni {M4 M6} || !$half} {
      lappend errors "$name on $side $layer, wanted $want M4/M6 in lane $lane's half"
    }
  } else {
    set planned [expr {$name eq "core_clk" ? abs($x - $centre_x) <= 2 * $dbu : $x > $column_east && $x < $centre_x}]
    if {$side ne "north" || $layer ne $north_pin_layer || !$planned} {
      lappend errors "$name on $side $layer at x [um $x], wanted north $north_pin_layer between the saved store and the centre"
    }
  }
}
result pins [expr {[llength $errors] == 0}] [expr {[llength $errors] ? "[llength $errors] misplaced, e.g. [lindex $errors 0]" : "[llength [$block getBTerms]] pins on their sides and layers"}]

set alternate 1
foreach lane {0 1} {
  set names [lsort -dictionary [lmap bterm [$block getBTerms] { string cat [$bterm getName] }]]
  set previous ""
  foreach name [lsort -dictionary [lsearch -all -inline -glob $names cost${lane}_data*]] {
    set layer [layer_of [$block findBTerm $name]]
    if {$layer eq $previous} {
      set alternate 0
    }
    set previous $layer
  }
}
result east_layers $alternate "cost data pins alternate M4 and M6 in bit order"

# routing layers
set top [[$tech findLayer $routing_top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top} {
        lappend above "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend above "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [expr {[llength $above] == 0 && $routing_top_layer eq "M7" && $grid_top_layer eq "M7"}] \
  [expr {[llength $above] ? "[llength $above] shapes above M7, e.g. [lindex $above 0]" : "grid, pins and settings end on $routing_top_layer"}]

# threshold voltage mix
set counted 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [physical_only $master]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$counted ? double($slvt) / $counted : 1.0}]
result slvt_share [expr {$counted > 0 && $share <= $slvt_share_max}] \
  [format "%d of %d cells SLVT, %.1f%%, at most %.0f%%" $slvt $counted [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# scan
set planned 0
dict for {clock count} $scan_chains_by_clock {
  incr planned $count
}
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
result scan_chains [expr {$scan_chains == 8 && $planned == 8 && $ports == 8 && [dict get $scan_chains_by_clock core_clk] == 7 && [dict get $scan_chains_by_clock fabric_clk] == 1}] \
  "$scan_chains chains planned ([join $scan_chains_by_clock { }]), $ports scan_in ports"

set plain {}
set domains {}
foreach clock {core_clk fabric_clk} {
  set scan 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters} continue
    if {[string match SDFH* $master]} {
      incr scan
    } elseif {![string match DFFASRHQN* $master]} {
      lappend plain [get_full_name $cell]
    }
  }
  dict set domains $clock $scan
}
result scan_flops [expr {[llength $plain] == 0 && [dict get $domains core_clk] > 0 && [dict get $domains fabric_clk] > 0}] \
  "[dict get $domains core_clk] scan flops on core_clk, [dict get $domains fabric_clk] on fabric_clk, [llength $plain] plain flops [lrange $plain 0 2]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
