# Detailed routing, fill and the final views of cdf_emulator
source flow/config.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/route
file mkdir $out_dir

foreach lef [cell_lefs] {
  read_lef $lef
}
read_db $build_dir/grepair/$design.odb
if {![grt::have_routes]} {
  error "the global-route database holds no routes"
}

insert_fill

# detailed route
# The router runs to its own iteration limit unless ROUTE_END_ITER names a
# last iteration; a capped run leaves violations that LVS and DRC find later.
set start [clock seconds]
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set route_limit {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -output_maze $out_dir/maze.log \
  -verbose 1 {*}$route_limit
puts [format "detailed_route done at %d s" [expr {[clock seconds] - $start}]]

# The kit's technology LEF has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $out_dir/antennas.txt

write_db $out_dir/$design.odb
