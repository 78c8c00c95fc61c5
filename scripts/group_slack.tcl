# Worst setup slack at SS into each lane's pipeline register groups, on a final database
# Run from the project root: openroad -no_init -exit scripts/group_slack.tcl with GROUP_FINAL set
source flow/config.tcl
source flow/timing.tcl

set final $::env(GROUP_FINAL)
foreach file [list $final/$design.odb $final/$design.spef] {
  if {![file isfile $file]} {
    puts "GROUP SLACK FAIL: no file $file"
    exit 1
  }
}
read_corner_views
read_db $final/$design.odb
read_spef -corner slow $final/$design.spef
read_spef -corner fast $final/$design.spef
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# The second cost stage carries the message's name in release 1.1 and station 1's input name in 1.0.
set groups {
  "update register"   {u_laneN.u_adapt.update_* u_laneN.u_adapt.loop_*}
  "write-stage copy"  {u_laneN.u_adapt.copy_*}
  "cost stage 1"      {u_laneN.u_cost.stage_* u_laneN.u_cost.g_slot*}
  "cost stage 2"      {u_laneN.message_* u_laneN.u_cost.message_last* u_laneN.g_station?1?.u_station.in_*}
  "queue entries"     {u_laneN.u_queue.entry*}
  "queue head"        {costN_data* u_laneN.u_queue.head_valid*}
}

set failed 0
foreach lane {0 1} {
  foreach {name patterns} $groups {
    set cells {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet [string map [list N $lane] $pattern]] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
          lappend cells $cell
        }
      }
    }
    if {[llength $cells] == 0} {
      puts "FAIL lane$lane $name: no flop matches $patterns"
      incr failed
      continue
    }
    set paths [find_timing_paths -to $cells -path_group core_clk -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL lane$lane $name: no path into [llength $cells] flops"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    puts [format "lane%s %-18s %5d flops  worst setup slack %7.1f ps  from %s" $lane $name [llength $cells] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
puts [expr {$failed ? "GROUP SLACK FAIL" : "GROUP SLACK PASS"}]
exit [expr {$failed ? 1 : 0}]
