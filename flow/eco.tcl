# ECO round on the routed cdf_emulator: threshold-voltage swaps on extracted parasitics
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/eco
file mkdir $out_dir

read_corner_views
read_db $build_dir/route/$design.odb
set block [ord::get_db_block]

# extract_parasitics rewrites every wire and drops the detailed router's
# patches (95,699 on the third pass, whose GDS then showed them as M2
# min-area, V1 enclosure and corner-spacing markers). This session chooses
# the swaps on an extracted copy in memory; flow/eco_apply.tcl applies them
# to the routed database as the router wrote it.
set routed_master [dict create]
foreach inst [$block getInsts] {
  dict set routed_master [$inst getName] [[$inst getMaster] getName]
}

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

# The instance of a pin object, taken from the timer: by name, findInst misses
# every name with escaped brackets (every bus register), and such registers
# were never swapped.
proc pin_instance {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst $cells]
}

# With skip_endpoint, the capturing register is left out: its slower flavor
# delays no data and raises its own hold time.
proc path_instances {paths {skip_endpoint 0}} {
  set insts {}
  foreach path $paths {
    set endpoint NULL
    if {$skip_endpoint} {
      set endpoint [pin_instance [get_property $path endpoint]]
    }
    foreach point [get_property $path points] {
      set inst [pin_instance [get_property $point pin]]
      if {$inst ne "NULL" && $inst ne $endpoint} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  return [dict values $insts]
}

proc setup_wns {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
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
    foreach inst [path_instances $paths 1] {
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

note "cells one flavor faster on setup paths: [swap_setup_paths 5.0]"
note "cells one flavor slower on hold paths: [swap_hold_paths 2.0 5.0]"
elapsed "threshold voltage swaps"

# Drivers of nets over the slew limit go one flavor faster, which sharpens
# their edge without touching a wire.
proc slew_pins {file} {
  report_check_types -max_slew -violators > $file
  set report [open $file]
  set pins [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} [read $report]]
  close $report
  return [lmap {line pin} $pins { set pin }]
}

proc swap_slew_drivers {file} {
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    foreach pin [slew_pins $file] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction == output"] {
        set inst [pin_instance $driver]
        if {$inst ne "NULL"} {
          dict set drivers [$inst getName] $inst
        }
      }
    }
    set changed 0
    foreach inst [dict values $drivers] {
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
note "drivers one flavor faster on nets over the slew limit: [swap_slew_drivers $out_dir/slew_swapped.txt]"

# Hold at a port register is set by its clock, not its data: the data path from the pin is
# already hold buffers of the slowest flavor. The buffers and the clock gate on the capturing
# clock path go one flavor faster, from the register up, until the endpoint has its margin,
# each kept only where no other setup or hold slack falls below the margins.
proc clock_path_cells {endpoint_pin} {
  set pin [get_pins -of_objects [get_cells -of_objects $endpoint_pin] -filter "is_clock"]
  set cells {}
  while {[llength $pin] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[regexp {^(BUF|INV)} $ref]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

proc endpoint_hold {endpoint_pin} {
  set paths [find_timing_paths -to $endpoint_pin -path_delay min -scenes fast -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc swap_capture_clocks {margin setup_margin} {
  set swapped 0
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
               -slack_max $margin]
  set endpoints [lmap path $paths { get_property $path endpoint }]
  foreach endpoint $endpoints {
    foreach cell [clock_path_cells $endpoint] {
      set before [endpoint_hold $endpoint]
      if {$before >= $margin} break
      set inst [sta::sta_to_db_inst $cell]
      set old [$inst getMaster]
      set master [flavor_master [$old getName] 1]
      if {$master eq "NULL"} continue
      set fast [worst_slack core_clk min fast]
      set slow [worst_slack core_clk min slow]
      $inst swapMaster $master
      if {[endpoint_hold $endpoint] <= $before || [setup_wns] < $setup_margin
          || [worst_slack core_clk min fast] < min($fast, $margin)
          || [worst_slack core_clk min slow] < min($slow, $margin)} {
        $inst swapMaster $old
      } else {
        incr swapped
      }
    }
  }
  return $swapped
}
# A faster clock path also launches the registers behind it earlier. In the
# release 1.1 run the swaps that closed lane 1's intake registers (-20.0 ps at
# FF before) took a scan hop launched from one of them, into a counter
# register, below zero (-3.8 ps). Each further round takes the endpoints that
# are short of hold then, up to three rounds.
set capture_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set changed [swap_capture_clocks 3.0 5.0]
  if {$changed == 0} break
  incr capture_swaps $changed
}
note "clock cells one flavor faster ahead of registers short of hold: $capture_swaps, rounds with swaps $round"

# The port budgets count from the registers' mean clock arrival, which the
# constraints compute once when read, and the clock swaps above move it. In
# the release 1.1 run this round saw +5.7 ps of setup, and the final stage,
# reading the constraints afresh, +0.3 ps on cost0_ready to a queue entry's
# clock gate (sign-off -1.0 ps). So the constraints and the parasitics are
# read again, and the setup and hold swaps run once more on the new budgets.
read_flow_constraints
read_spef -corner slow $out_dir/before.spef
read_spef -corner fast $out_dir/before.spef
note "after the port budgets are computed again: setup SS WNS [format %.1f [setup_wns]] ps"
note "cells one flavor faster on setup paths, second pass: [swap_setup_paths 5.0]"
note "cells one flavor slower on hold paths, second pass: [swap_hold_paths 2.0 5.0]"

# What a swap cannot mend stays for the record. A repair that adds cells
# needs the router again, and the router takes the whole database again
# whatever the change: after five buffers and 16 rerouted nets it reported
# 1,012,365 violations at 30% of its first iteration, as it did in each of
# three trials, so no such repair is made here.
set hold_fast [worst_slack core_clk min fast]
set hold_slow [worst_slack core_clk min slow]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_swapped.txt
set report_file [open $out_dir/electrical_swapped.txt]
set misses [regexp -all -line {VIOLATED} [read $report_file]]
close $report_file
note [format "after the swaps: setup SS WNS %.1f ps, hold SS WNS %.1f ps, hold FF WNS %.1f ps, slew, capacitance and fanout violations %d" \
  [setup_wns] $hold_slow $hold_fast $misses]
file copy -force $build_dir/route/route_drc.rpt $out_dir/route_drc.rpt
set swaps [open $out_dir/swaps.txt w]
set swap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $routed_master [$inst getName]]} {
    puts $swaps [list [$inst getName] $master]
    incr swap_count
  }
}
close $swaps
note "swaps listed for the routed database: $swap_count"

# after
extract_both_corners $out_dir/after.spef
note "after the ECO: timing at SS and FF, extracted parasitics"
timing_summary $out_dir
set drc [open $out_dir/route_drc.rpt]
note "detailed route: [regexp -all -line {^\s*violation type:} [read $drc]] DRC violations in the router's report"
close $drc
close $report

# the routed database, with its patches, and the swaps
exec openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
