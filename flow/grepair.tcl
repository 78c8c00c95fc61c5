# Timing and electrical repair on global-route parasitics, and the incremental route of what it changed
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/grepair
file mkdir $out_dir

read_corner_views
read_db $build_dir/groute/$design.odb
if {![grt::have_routes]} {
  error "the global-route database holds no routes"
}

set ::clock_tree_built 1
read_flow_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells SDFH*]

global_route_layers

set start [clock seconds]
proc elapsed {step} {
  global start
  puts [format "%s done at %d s" $step [expr {[clock seconds] - $start}]]
}

# repair
# Routed detours left weak drivers on long wires: at global route a read-data
# inverter of the sixteen-symbol macros drove 36 fF with a 569 ps edge. The
# detailed route then lengthens some nets again (151 pins over the slew
# limit in the second pass, none at global route), so the repair keeps a
# margin below the limits.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10

# Large select nets across the band pick up long detours in the detailed
# route: on the third pass a 73-sink net left this stage at 243 ps and was
# routed to 345 ps, over the 320 ps limit. Nets of 48 sinks or more that
# reach 70% of the limit here are split in two, the far half of their sinks
# behind a second buffer.
proc split_slow_fanout {min_sinks slew_ps} {
  global primary_suffix
  set block [ord::get_db_block]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $min_sinks} continue
    set driver NULL
    set loads {}
    set clock_net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        if {[[$iterm getMTerm] getName] eq "CLK"} { set clock_net 1 }
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || $clock_net || [llength $loads] < $min_sinks} continue
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_ps} {
      lappend candidates [list [$net getName] $driver $loads $worst]
    }
  }
  set split 0
  foreach candidate $candidates {
    lassign $candidate name driver loads worst
    set origin [$driver getBBox]
    set positions {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
      lappend positions [list $distance $iterm [$box xMin] [$box yMin]]
    }
    set positions [lsort -real -index 0 $positions]
    set far [lrange $positions [expr {[llength $positions] / 2}] end]
    set x 0.0
    set y 0.0
    set pins {}
    foreach entry $far {
      lassign $entry distance iterm px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $far] / $dbu}]
    set y [expr {$y / [llength $far] / $dbu}]
    set driver_master [[$driver getInst] getMaster]
    set cell BUFx4f_ASAP7_75t_$primary_suffix
    if {[string match BUF* [$driver_master getName]]} {
      set cell [$driver_master getName]
    }
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins -location [list $x $y] \
      -buffer_name split_$name
    puts [format "split %s: %d sinks, %.1f ps at most; %d behind split_%s (%s) at %.2f %.2f um" \
      $name [llength $loads] $worst [llength $far] $name $cell $x $y]
    incr split
  }
  return $split
}
set split_nets [split_slow_fanout 48 224.0]
elapsed repair_design
repair_timing -setup
elapsed "setup repair"
repair_timing -hold -hold_margin 10
elapsed "hold repair"
detailed_placement
check_placement
check_supplies
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
elapsed "incremental global route"
# Hold repair and legalization move loads, and the incremental route then
# lengthens some nets: in a release 1.1 run a buffer driving 61 mux selects
# reached 295 ps at its far loads here and 331 ps after detailed routing, over
# the 320 ps limit, where the ECO's swaps cannot mend it. A second electrical
# repair on the rerouted nets adds cells while that is still possible (a
# trial on that database found two nets and added two buffers; running it
# before hold repair instead missed them). One of its buffers sits on a long
# reset-derived select and cost the cost valid ports 47 ps of setup in a
# trial, so setup and hold repair follow it in the same round.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
elapsed "second repair_design"
repair_timing -setup
elapsed "second setup repair"
repair_timing -hold -hold_margin 10
elapsed "second hold repair"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
elapsed "second incremental global route"
write_db $out_dir/$design.odb

# reports
set report [open $out_dir/grepair.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
estimate_parasitics -global_routing
note "timing at SS and FF with OCV derates and uncertainty, propagated clocks, global-route parasitics after repair"
timing_summary $out_dir
note "large nets split behind a second buffer: $split_nets"
note "cells [llength [[ord::get_db_block] getInsts]] (taps included)"
close $report
