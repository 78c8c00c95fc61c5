# Scan chains, clock trees and timing repair of cdf_emulator
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/cts
file mkdir $out_dir

read_corner_views
read_db $build_dir/place/$design.odb

set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {step} {
  global start
  puts [format "%s done at %d s" $step [expr {[clock seconds] - $start}]]
}

proc count_cells {} {
  return [llength [[ord::get_db_block] getInsts]]
}

read_flow_constraints

# scan chains
set cells_placed [count_cells]
source flow/scan.tcl
read_flow_constraints
elapsed scan

# Clock nets are estimated on M5, not on the platform's average, which is
# nearer M2's resistance.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells SDFH*]

# scan wires
estimate_parasitics -placement
repair_design
set cells_scan [count_cells]
elapsed repair_design

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the build and join
# the register tree afterwards.
set macro_clocks {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set pins {}
    set root ""
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} continue
      set iterm [sta::sta_to_db_pin $pin]
      lappend pins $iterm
      set root [$iterm getNet]
      $iterm disconnect
    }
    lappend macro_clocks [list [sta::sta_to_db_inst $cell] $root $pins $cell]
  }
}
puts "macros taken off their clock net: [llength $macro_clocks]"

# clock trees
# The tree builder sizes its wires against the Liberty limit of 320 ps; at
# that setting the staging bank's gated leaves reached 81 ps at SS and 73 ps
# at TT, where sign-off allows 60. A limit of 60 ps at SS keeps every clock
# pin under it at TT.
configure_cts_characterization -max_slew 60
set clock_buffer BUFx12_ASAP7_75t_$primary_suffix
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable
set cells_tree [count_cells]
elapsed clock_tree_synthesis

# Leaves of the tree below a net: the nets that drive flops. The tree
# builder's dummy loads have no output net, and clock gates start subtrees of
# their own, so neither counts.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [lmap output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      string cat $output
    }]
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[tree_leaves [[lindex $outputs 0] getNet]]
    } elseif {![string match ICG* $master]} {
      set sinks 1
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

# Where the net's driving cell stands, or nothing for a net driven by a port.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven
# from the net that feeds the nearest register leaf, so that it sits at the
# leaves' depth. Joined to a leaf net directly, the long wires to the macros
# delayed their clock by over 200 ps and slowed the flops' edges on that leaf.
set leaves_of {}
set macro_buffers 0
set macro_feeds {}
foreach entry $macro_clocks {
  lassign $entry macro root pins
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [tree_leaves $root]
  }
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of [$root getName]] {
    set location [driver_location $leaf]
    if {$location eq ""} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root getName] for [$macro getName]"
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_buffer_$macro_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "%s on %s beside the leaf %s, %.1f um away" [$macro getName] [$buffer getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
  lappend macro_feeds $buffer [lindex $entry 3]
  incr macro_buffers
}

# macro insertion delay
# A macro's read data starts the update loop's critical path, so its clock
# is taken earlier than the registers': each macro buffer climbs the tree one
# level a round until its clock pins arrive at least macro_clock_lead ahead of
# the registers' mean. The write side then gains hold margin and gives up the
# same amount of setup, of which it has most of a cycle.
set macro_clock_lead 50.0
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc macro_arrival {cell} {
  set latest 0.0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set register_mean [register_mean_arrival core_clk]
set macro_target [expr {$register_mean - $macro_clock_lead}]
proc macro_path_slack {direction cells} {
  set paths [find_timing_paths -$direction $cells -path_delay max -scenes slow -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
set macro_cells [lmap {buffer cell} $macro_feeds { set cell }]
set arrivals_before [lmap {buffer cell} $macro_feeds { macro_arrival $cell }]
set read_before [macro_path_slack from $macro_cells]
set write_before [macro_path_slack to $macro_cells]
for {set round 0} {$round < 10} {incr round} {
  set climbed 0
  foreach {buffer cell} $macro_feeds {
    if {[macro_arrival $cell] <= $macro_target} continue
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    incr climbed
  }
  if {$climbed == 0} break
  estimate_parasitics -placement
  puts [format "macro clock round %d: %d buffers one level up" $round $climbed]
}
set arrivals_after [lmap {buffer cell} $macro_feeds { macro_arrival $cell }]
set read_after [macro_path_slack from $macro_cells]
set write_after [macro_path_slack to $macro_cells]
set macro_clock_summary [format "macro clocks at SS: registers' mean %.1f ps, macros %.1f to %.1f ps before the climb, %.1f to %.1f ps after (target %.1f)" \
  $register_mean [tcl::mathfunc::min {*}$arrivals_before] [tcl::mathfunc::max {*}$arrivals_before] \
  [tcl::mathfunc::min {*}$arrivals_after] [tcl::mathfunc::max {*}$arrivals_after] $macro_target]
append macro_clock_summary [format "\n  worst setup slack at SS before repair: macro reads %.1f ps before, %.1f ps after; macro writes %.1f ps before, %.1f ps after" \
  $read_before $read_after $write_before $write_after]
puts $macro_clock_summary

# Port budgets count from the built tree once the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# clock gate balance
# The tree builder puts the clock gates on a tree of their own, balanced so
# poorly that the registers behind them were clocked about 250 ps ahead of
# the others. Each round sets one more buffer in front of every gate whose
# registers still arrive early against the ungated ones of their clock.
proc gate_of {net} {
  global gate_cache
  set name [$net getName]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set gate [gate_of [[$inst findITerm A] getNet]]
    }
  }
  set gate_cache($name) $gate
  return $gate
}

proc gate_deficits {clock} {
  global gate_cache
  array unset gate_cache
  set free_sum 0.0
  set free_count 0
  set sums {}
  set counts {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} {
      set free_sum [expr {$free_sum + $arrival}]
      incr free_count
    } else {
      dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0.0) + $arrival}]
      dict incr counts $gate
    }
  }
  set free_mean [expr {$free_sum / $free_count}]
  set deficits {}
  dict for {gate sum} $sums {
    dict set deficits $gate [expr {$free_mean - $sum / [dict get $counts $gate]}]
  }
  return $deficits
}

set gate_delay_cell BUFx4_ASAP7_75t_$primary_suffix
set gate_delays 0
set gate_step 20.0
for {set round 0} {$round < 16} {incr round} {
  set added 0
  set worst 0.0
  foreach clock {core_clk fabric_clk} {
    dict for {gate deficit} [gate_deficits $clock] {
      set worst [expr {max($worst, $deficit)}]
      if {$deficit < $gate_step / 2} continue
      set clock_pin [$gate findITerm CLK]
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_delay_cell] gate_delay_buffer_$gate_delays]
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block gate_delay_$gate_delays]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      incr gate_delays
      incr added
    }
  }
  puts [format "gate balance round %d: worst deficit %.1f ps, %d buffers added" $round $worst $added]
  if {$added == 0} break
  estimate_parasitics -placement
}
elapsed "clock gate balance"

# far clock sinks
# The tree builder leaves a few gated leaves whose sinks stand 100 um from
# their driver: two of u_lane1.u_adapt.info_clk's eight flops reached 84 ps
# at SS. The sinks of a net that pass clock_slew_target get a buffer of
# their own, set at their centre.
set clock_slew_target 55.0
estimate_parasitics -placement
set slow_sinks {}
foreach clock {core_clk fabric_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_target} {
      dict lappend slow_sinks [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
}
set far_buffers 0
dict for {name pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0 / [llength $pins]}]
  }
  insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location [list $x $y] \
    -buffer_name far_clock_buffer_$far_buffers -net_name far_clock_$far_buffers
  foreach net [$block getNets] {
    if {[string match far_clock_$far_buffers* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  incr far_buffers
}
puts "far clock sinks: [llength [concat {*}[dict values $slow_sinks]]] on $far_buffers nets"
elapsed "far clock sinks"

estimate_parasitics -placement
repair_clock_nets
set cells_clock [count_cells]
elapsed repair_clock_nets
estimate_parasitics -placement

# repair
repair_timing -setup
set cells_setup [count_cells]
elapsed "setup repair"
repair_timing -hold -hold_margin 10
set cells_hold [count_cells]
elapsed "hold repair"

detailed_placement
# No optimize_mirroring: from one input it flips a different set of cells
# from run to run (15,595 and 15,594 of the same clock tree stage input), so
# the layout would not repeat; its gain was about 1% of wire length.
check_placement -verbose
check_supplies
elapsed detailed_placement
write_db $out_dir/$design.odb

# reports
estimate_parasitics -placement
set report [open $out_dir/cts.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

note "timing at SS and FF with OCV derates and uncertainty, propagated clocks, estimated placement parasitics"
timing_summary $out_dir
note "clock tree at SS (latency from the port, slew at the clock pins)"
clock_summary
utl::teeStringBegin
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
set skew_log [utl::teeStringEnd]
puts $report $skew_log

note $macro_clock_summary
note "cells: $cells_placed placed, [expr {$cells_scan - $cells_placed}] for scan, [expr {$cells_tree - $cells_scan}] by the tree builder,\
 $macro_buffers macro clock buffers, $gate_delays before clock gates, $far_buffers for far clock sinks, [expr {$cells_clock - $cells_tree - $macro_buffers - $gate_delays - $far_buffers}] by clock-net repair, [expr {$cells_setup - $cells_clock}] by setup repair,\
 [expr {$cells_hold - $cells_setup}] by hold repair, [count_cells] now"

close $report
