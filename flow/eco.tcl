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

# repair
# Fill comes out so that repair can place and resize cells; it goes back
# before the router runs.
remove_fillers
set pins_before [net_pins]
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells SDFH*]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
global_route_layers
global_route -start_incremental
repair_design
elapsed repair_design
repair_timing -setup
elapsed "setup repair"
repair_timing -hold -hold_margin 10
elapsed "hold repair"
detailed_placement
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
# ECO_END_ITER caps it as ROUTE_END_ITER caps the first route.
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
write_db $out_dir/$design.odb

# after
extract_both_corners $out_dir/after.spef
note "after the ECO: timing at SS and FF, extracted parasitics"
timing_summary $out_dir
set drc [open $out_dir/route_drc.rpt]
note "detailed route: [regexp -all -line {^\s*violation type:} [read $drc]] DRC violations in the router's report"
close $drc
close $report
