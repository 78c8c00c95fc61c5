# Scan chains, clock trees and timing repair of cdf_emulator
source flow/config.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/cts
file mkdir $out_dir

# The macros have a typical view only, so both corners take it.
foreach lef [cell_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat [corner_libs SS] [macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [corner_libs FF] [macro_libs]] {
  read_liberty -corner fast $lib
}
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

# A name in the SDC that matches nothing is only a warning to the timer: catch it here.
proc read_checked {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
      error "constraint in $file matches nothing: $line"
    }
  }
}

# The functional SDC does not read the scan ports' file yet, so it is read
# here once the chains drive the ports. scan_enable stays free, as in
# placement, so that hold repair sees the shift paths; half a shift cycle
# bounds it, and sign-off holds it by case analysis in each mode.
proc read_constraints {} {
  read_checked flow/constraints/func.sdc
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    read_checked flow/constraints/scan_ports.sdc
  }
  unset_case_analysis [get_ports scan_enable]
  set_input_delay 0 -clock core_clk [get_ports scan_enable]
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_enable]
  set_false_path -hold -from [get_ports scan_enable]
}
read_constraints

# scan chains
set cells_placed [count_cells]
source flow/scan.tcl
read_constraints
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
    lappend macro_clocks [list [sta::sta_to_db_inst $cell] $root $pins]
  }
}
puts "macros taken off their clock net: [llength $macro_clocks]"

# clock trees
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
  incr macro_buffers
}

estimate_parasitics -placement
repair_clock_nets
set cells_clock [count_cells]
elapsed repair_clock_nets

# Port budgets count from the built tree once the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_timing -setup
set cells_setup [count_cells]
elapsed "setup repair"
repair_timing -hold -hold_margin 10
set cells_hold [count_cells]
elapsed "hold repair"

detailed_placement
optimize_mirroring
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
# A path end lives only until the next search, so each is read at once.
proc worst {clock delay corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path in $clock at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}
proc total {clock delay corner} {
  set sum 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path slack]}]
    incr count
  }
  return [list $sum $count]
}
foreach clock {core_clk fabric_clk} {
  lassign [total $clock max slow] setup_tns setup_failing
  lassign [total $clock min slow] hold_tns_slow hold_failing_slow
  lassign [total $clock min fast] hold_tns_fast hold_failing_fast
  note [format "  %-10s setup SS WNS %8.1f ps TNS %9.1f ps (%d)  hold SS WNS %7.1f ps TNS %8.1f ps (%d)  hold FF WNS %7.1f ps TNS %8.1f ps (%d)" \
    $clock [worst $clock max slow] $setup_tns $setup_failing \
    [worst $clock min slow] $hold_tns_slow $hold_failing_slow \
    [worst $clock min fast] $hold_tns_fast $hold_failing_fast]
}
set bounded [find_timing_paths -path_group [list {path delay}] -path_delay max -scenes slow -group_path_count 1]
if {[llength $bounded]} {
  note [format "  crossings, resets and scan enable, worst slack against their bound %8.1f ps" [get_property [lindex $bounded 0] slack]]
}

# Insertion delay and slew at every register clock pin, macros included, at SS.
note "clock tree at SS (latency from the port, slew at the clock pins)"
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  note [format "  %-10s %5d sinks  insertion %6.1f to %6.1f ps, mean %6.1f  spread %5.1f ps  slew at most %5.1f ps" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}
utl::teeStringBegin
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
set skew_log [utl::teeStringEnd]
puts $report $skew_log

note "cells: $cells_placed placed, [expr {$cells_scan - $cells_placed}] for scan, [expr {$cells_tree - $cells_scan}] by the tree builder,\
 $macro_buffers macro clock buffers, [expr {$cells_clock - $cells_tree - $macro_buffers}] by clock-net repair, [expr {$cells_setup - $cells_clock}] by setup repair,\
 [expr {$cells_hold - $cells_setup}] by hold repair, [count_cells] now"

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
set electrical [open $out_dir/electrical.txt]
set violations [regexp -all -line {(VIOLATED)} [read $electrical]]
close $electrical
note "slew, capacitance and fanout violations: $violations"
close $report
