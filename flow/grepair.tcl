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
note "cells [llength [[ord::get_db_block] getInsts]] (taps included)"
close $report
