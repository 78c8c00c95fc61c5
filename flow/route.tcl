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

# fill
# Fill and decaps go in before the router, which then keeps its wires clear of
# them; decaps added after routing can break spacing to the wires.
set fill_cells {FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_}
# Each flavor's fill sits beside its own cells, so that implants stay whole.
set fill_masters {}
foreach vt $vt_flavors {
  foreach cell $fill_cells {
    lappend fill_masters $cell[dict get $vt_suffix $vt]
  }
}
filler_placement $fill_masters
check_placement
global_connect

# detailed route
# The router stops after iteration 3 (four iterations), about 100 minutes at
# fourteen threads: on the first full pass the first iteration left 51,170
# violations, mostly M2 shorts and end-of-line keep-outs in the centre band,
# and each later one took over half an hour at eight threads.
set route_iterations 3
set start [clock seconds]
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -output_maze $out_dir/maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1
puts [format "detailed_route done at %d s" [expr {[clock seconds] - $start}]]

# The kit's technology LEF has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $out_dir/antennas.txt

write_db $out_dir/$design.odb
