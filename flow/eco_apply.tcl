# ECO round, second session: the swaps chosen by flow/eco.tcl applied to the
# routed database as the router wrote it. No extraction runs in this session,
# so the router's patches stay in the database that the final stage reads.
source flow/config.tcl

set out_dir $build_dir/eco
foreach lef [cell_lefs] {
  read_lef $lef
}
read_db $build_dir/route/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swaps [open $out_dir/swaps.txt]
set applied 0
foreach line [split [read $swaps] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "unreadable swap line: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap names an unknown instance or master: $line"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "swap changes the footprint: $line"
  }
  if {![$inst swapMaster $master]} {
    error "swap refused: $line"
  }
  incr applied
}
close $swaps
puts "eco_apply: $applied swaps applied to the routed database"
set report [open $out_dir/eco.txt a]
puts $report "swaps applied to the routed database: $applied"
close $report
write_db $out_dir/$design.odb
