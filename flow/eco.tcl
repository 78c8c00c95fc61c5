# ECO round on the routed cdf_emulator: repair on extracted parasitics, then an incremental route
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/eco
file mkdir $out_dir

read_corner_views
read_db $build_dir/route/$design.odb
set block [ord::get_db_block]

set report [open $out_dir/eco.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

set start [clock seconds]
proc elapsed {step} {
  global start
  puts [format "%s done at %d s" $step [expr {[clock seconds] - $start}]]
}

# extracted parasitics
# The kit has one extraction rule set; each corner reads the SPEF itself.
proc extract_both_corners {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set ::clock_tree_built 1
read_flow_constraints
extract_both_corners $out_dir/before.spef
note "before the ECO: timing at SS and FF, extracted parasitics"
timing_summary $out_dir
file rename -force $out_dir/setup_paths.txt $out_dir/setup_paths_before.txt
file rename -force $out_dir/hold_paths.txt $out_dir/hold_paths_before.txt
elapsed extraction

# Each net's pins and where they stand, to find the nets that repair touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# threshold voltage swaps
# The kit's three flavors of a cell share its footprint and pins, so a swap
# keeps every wire. The resizer's own vt_swap sequence crashed here (signal
# 11 in repairSetup), so the swaps are made here: cells on failing setup
# paths go one flavor faster, and cells on failing hold paths one flavor
# slower where setup keeps its margin.
proc flavor_master {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
    return NULL
  }
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[lindex $order $index]]
}

proc pin_instance {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return NULL
  }
  return [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
}

proc path_instances {paths} {
  set insts {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [pin_instance [get_full_name [get_property $point pin]]]
      if {$inst ne "NULL"} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  return [dict values $insts]
}

proc setup_wns {} {
  return [get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0] slack]
}

proc swap_setup_paths {margin} {
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin]
    set changed 0
    foreach inst [path_instances $paths] {
      set master [flavor_master [[$inst getMaster] getName] 1]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr changed
    }
    if {$changed == 0} break
    incr swapped $changed
  }
  return $swapped
}

proc swap_hold_paths {margin setup_margin} {
  set swapped 0
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin]
    foreach inst [path_instances $paths] {
      set old [$inst getMaster]
      set master [flavor_master [$old getName] -1]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      if {[setup_wns] < $setup_margin} {
        $inst swapMaster $old
      } else {
        incr swapped
      }
    }
  }
  return $swapped
}

set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells SDFH*]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
note "cells one flavor faster on setup paths: [swap_setup_paths 5.0]"
note "cells one flavor slower on hold paths: [swap_hold_paths 2.0 5.0]"
elapsed "threshold voltage swaps"

# Hold, slew, capacitance and fanout misses need new or larger cells, and
# only then does the database go through placement and routing again.
proc design_misses {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set report [open $file]
  set misses [regexp -all -line {VIOLATED} [read $report]]
  close $report
  return $misses
}
set hold_fast [worst_slack core_clk min fast]
set hold_slow [worst_slack core_clk min slow]
set misses [design_misses $out_dir/electrical_swapped.txt]
note [format "after the swap: hold SS WNS %.1f ps, hold FF WNS %.1f ps, slew, capacitance and fanout violations %d" \
  $hold_slow $hold_fast $misses]

if {$misses > 0 || min($hold_fast, $hold_slow) < 0.0} {
  # repair
  # Fill comes out so that repair can place and resize cells; it goes back
  # before the router runs. The resizer needs an estimate of its own, or it
  # falls back to wire loads for every net (EST-0027): the placement
  # estimate is set first and the extracted parasitics read over it, so that
  # only the nets that repair changes are estimated.
  remove_fillers
  set pins_before [net_pins]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route_layers
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $out_dir/before.spef
  read_spef -corner fast $out_dir/before.spef
  repair_design
  elapsed repair_design
  repair_timing -setup -setup_margin 5
  elapsed "setup repair"
  repair_timing -hold -hold_margin 5
  elapsed "hold repair"

  # Only new and resized cells may move: every other cell stands under wires
  # that are kept.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  check_supplies

  # Nets whose pins changed or moved lose their wires and are routed again.
  set pins_after [net_pins]
  set rerouted 0
  dict for {name terms} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  note "nets with changed pins, routed again: $rerouted"
  global_route -end_incremental
  elapsed "incremental global route"

  insert_fill

  # incremental detailed route
  # The router takes the whole database again, not only the changed nets, and
  # costs about as much as the route stage. ECO_END_ITER caps it as
  # ROUTE_END_ITER caps the first route.
  set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
  set route_limit {}
  if {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne ""} {
    set route_limit [list -droute_end_iter $::env(ECO_END_ITER)]
  }
  detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -output_maze $out_dir/maze.log \
    -verbose 1 {*}$route_limit
  elapsed detailed_route
  check_antennas -report_file $out_dir/antennas.txt
} else {
  note "no cell added or moved: the routing stands as the route stage left it"
  file copy -force $build_dir/route/route_drc.rpt $out_dir/route_drc.rpt
}
write_db $out_dir/$design.odb

# after
extract_both_corners $out_dir/after.spef
note "after the ECO: timing at SS and FF, extracted parasitics"
timing_summary $out_dir
set drc [open $out_dir/route_drc.rpt]
note "detailed route: [regexp -all -line {^\s*violation type:} [read $drc]] DRC violations in the router's report"
close $drc
close $report
