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
