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
set port_pins {}
foreach path [find_timing_paths -from [get_ports $data_ports -filter "direction == input"] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {[llength $cell]} {
    lappend port_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
  }
}
foreach path [find_timing_paths -to [get_ports $data_ports -filter "direction == output"] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 64] {
  lappend port_pins [get_property $path startpoint]
}
set port_clock_pins {}
foreach pin $port_pins {
  set name [get_full_name $pin]
  if {[dict exists $core_clock_pins $name]} {
    dict set port_clock_pins $name $pin
  }
}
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
    if {[lindex [dict get $leaves [$inst getName]] 1] < -$port_clock_early} {
      lappend back $inst $old
      dict set settled [$inst getName] 1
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
  incr climbed_leaves [expr {([llength $moves] - [llength $back]) / 3}]
  lassign [port_extremes $leaves] late early
  puts [format "port register clock round %d: %d leaves one level up, %d back; port registers %+.1f to %+.1f ps from the mean" \
    $round [expr {[llength $moves] / 3}] [expr {[llength $back] / 2}] $early $late]
}
lassign [port_extremes $leaves] port_late_after port_early_after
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
