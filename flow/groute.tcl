# Global routing of cdf_emulator, with its congestion and timing
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/groute
file mkdir $out_dir

read_corner_views
read_db $build_dir/cts/$design.odb

set ::clock_tree_built 1
read_flow_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

global_route_layers

# clock rules
# The tree builder gives its root nets double spacing. Against overflow the
# router drops that rule from one net at a time and starts its extra
# iterations over each time, which never ended here; without the rules the
# overflow of 9,972 cleared in 30 iterations.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "non-default rules removed from $ruled clock nets"

# global route
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
puts [format "global_route done at %d s" [expr {[clock seconds] - $start}]]

# reports
set report [open $out_dir/groute.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

note "congestion after global route"
set overflow -1
set in_table 0
foreach line [split $route_log "\n"] {
  if {[regexp {^Layer\s+Resource} $line]} {
    set in_table 1
  }
  if {$in_table && [regexp {^(M\d|Total)\s} $line]} {
    note "  $line"
  } elseif {$in_table && [regexp {^-+$} $line]} {
    note "  $line"
  } elseif {$in_table && [string match Layer* $line]} {
    note "  $line"
  }
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
    set in_table 0
  }
}
if {$overflow < 0} {
  error "no overflow total in the global router's report"
}
note "total overflow $overflow"

# port register clocks
# Sign-off holds each register on a port path within 62.5 ps of the
# registers' mean clock arrival. The lanes' intake, credit and ready
# registers at the west pins hang on leaves at the far end of the register
# tree, and placement estimates show them on time: in the release 1.1
# development run they were 25 ps after the mean on those estimates, 136 ps
# after it on global-route parasitics and 128 ps after it in sign-off. So
# they are judged here, on global-route parasitics: each leaf buffer that
# drives a data-port register (sym, cost and ahb_ ports) more than
# port_clock_late after the mean takes its feed one level up the tree, and
# goes back, for good, where that brings any of them more than
# port_clock_early ahead of the mean; a leaf still late climbs again in the
# next round.
set port_clock_late 25.0
set port_clock_early 40.0
estimate_parasitics -global_routing
set core_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_clock_pins [get_full_name $pin] $pin
}
proc register_mean_arrival {} {
  global core_clock_pins
  set sum 0.0
  dict for {name pin} $core_clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [dict size $core_clock_pins]}]
}
set data_ports [get_ports {sym* cost* ahb_*}]
# Every register that a data input reaches or that reaches a data output
# through logic alone, found on the netlist; the core_clk ones are kept below.
proc storage_cell {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {DFF* SDF* DHL* DLL* ICG* fake*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  # forward from the data inputs
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match {sym*} [$bterm getName]] || [string match {cost*} [$bterm getName]] || [string match {ahb_*} [$bterm getName]]} {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen f[$net getName]]} continue
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[storage_cell $inst]} {
        dict set found [$inst getName] 1
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  # backward from the data outputs
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match {sym*} [$bterm getName]] || [string match {cost*} [$bterm getName]] || [string match {ahb_*} [$bterm getName]]} {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen b[$net getName]]} continue
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[storage_cell $inst]} {
        dict set found [$inst getName] 1
      } else {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [$in getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
set port_cells {}
foreach name [port_registers] {
  dict set port_cells $name 1
}
set port_clock_pins {}
dict for {name pin} $core_clock_pins {
  if {[dict exists $port_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    dict set port_clock_pins $name $pin
  }
}
puts "port registers: [dict size $port_cells] on data port paths, [dict size $port_clock_pins] of them on core_clk"
if {[dict size $port_clock_pins] == 0} {
  error "no core_clk register found on a data port's path"
}
# The port registers behind each leaf buffer, and how far each leaf's
# latest and earliest of them stand from the mean.
proc port_leaves {} {
  global port_clock_pins
  set mean [register_mean_arrival]
  set leaves {}
  dict for {name pin} $port_clock_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] late early
      dict set leaves $leaf [list [expr {max($late, $offset)}] [expr {min($early, $offset)}]]
    } else {
      dict set leaves $leaf [list $offset $offset]
    }
  }
  return $leaves
}
proc port_extremes {leaves} {
  set late -1e30
  set early 1e30
  dict for {leaf range} $leaves {
    set late [expr {max($late, [lindex $range 0])}]
    set early [expr {min($early, [lindex $range 1])}]
  }
  return [list $late $early]
}
set block [ord::get_db_block]
# A climb must not slow the tree's clock edges: a leaf whose new feed net
# has a sink slower than the tree's worst clock buffer input before the
# step goes back as well. (Three leaves that had climbed onto the root net
# of the register tree, 120 um from its driver, were seen at 333 to 340 ps
# here.)
proc clock_buffer_inputs {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc net_sink_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  return $slew
}
set port_clock_slew 0.0
foreach pin [clock_buffer_inputs] {
  set port_clock_slew [expr {max($port_clock_slew, [get_property $pin slew_max])}]
}
puts [format "worst clock buffer input slew at SS before the port register step: %.1f ps" $port_clock_slew]
set leaves [port_leaves]
lassign [port_extremes $leaves] port_late_before port_early_before
set climbed_leaves 0
set settled {}
for {set round 0} {$round < 3} {incr round} {
  set moves {}
  dict for {leaf range} $leaves {
    if {[lindex $range 0] <= $port_clock_late || [dict exists $settled $leaf]} continue
    set inst [$block findInst $leaf]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set feed [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend moves $inst $feed [[$driver findITerm A] getNet]
  }
  if {[llength $moves] == 0} break
  global_route -start_incremental
  foreach {inst old new} $moves {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $new
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set leaves [port_leaves]
  set back {}
  foreach {inst old new} $moves {
    set slew [net_sink_slew $new]
    if {[lindex [dict get $leaves [$inst getName]] 1] < -$port_clock_early || $slew > $port_clock_slew} {
      lappend back $inst $old
      dict set settled [$inst getName] 1
      puts [format "  %s back: port registers from %+.1f ps, slowest sink on its new feed %.1f ps" [$inst getName] \
        [lindex [dict get $leaves [$inst getName]] 1] $slew]
    }
  }
  if {[llength $back]} {
    global_route -start_incremental
    foreach {inst old} $back {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $old
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set leaves [port_leaves]
  }
  incr climbed_leaves [expr {[llength $moves] / 3 - [llength $back] / 2}]
  lassign [port_extremes $leaves] late early
  puts [format "port register clock round %d: %d leaves one level up, %d back; port registers %+.1f to %+.1f ps from the mean" \
    $round [expr {[llength $moves] / 3}] [expr {[llength $back] / 2}] $early $late]
}
lassign [port_extremes $leaves] port_late_after port_early_after
set slew_after 0.0
foreach pin [clock_buffer_inputs] {
  set slew_after [expr {max($slew_after, [get_property $pin slew_max])}]
}
note [format "worst clock buffer input slew at SS on global-route parasitics: %.1f ps before the port register step, %.1f ps after" \
  $port_clock_slew $slew_after]
note [format "port registers at SS on global-route parasitics: %d, %+.1f to %+.1f ps from the registers' mean before, %+.1f to %+.1f after %d leaves went one level up" \
  [dict size $port_clock_pins] $port_early_before $port_late_before $port_early_after $port_late_after $climbed_leaves]

estimate_parasitics -global_routing
note "timing at SS and FF with OCV derates and uncertainty, propagated clocks, global-route parasitics"
timing_summary $out_dir
close $report

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this
# finds nothing on ASAP7. It runs after the timing, because
# estimate_parasitics -global_routing stops with EST-0005 once it has run.
repair_antennas
check_antennas
write_db $out_dir/$design.odb

# picture
save_image -resolution 0.2 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Routing Congestion} true} $out_dir/congestion.png

if {$overflow > 0} {
  error "global route leaves $overflow overflow"
}
