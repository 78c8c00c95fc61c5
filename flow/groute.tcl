# Global routing of cdf_emulator, with its congestion and timing
source flow/config.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/groute
file mkdir $out_dir

foreach lef [cell_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat [corner_libs SS] [macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [corner_libs FF] [macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts/$design.odb

# A name in the SDC that matches nothing is only a warning to the timer: catch it here.
proc read_checked {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
      error "constraint in $file matches nothing: $line"
    }
  }
}

# As in the clock-tree stage: the scan ports' file is read here, and
# scan_enable is left free under its bound.
set ::clock_tree_built 1
read_checked flow/constraints/func.sdc
read_checked flow/constraints/scan_ports.sdc
unset_case_analysis [get_ports scan_enable]
set_input_delay 0 -clock core_clk [get_ports scan_enable]
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# routing layers
# M8 and M9 belong to the chip grid. Clock nets stay on M4 and above, where
# the resistance is lower.
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer

# The west-to-east buses load the horizontal layers: with 0.25 on every layer,
# M2, M4 and M6 overflowed while the vertical layers stayed under a third
# full. M4 and M6 give up less of their tracks; M2 keeps the platform's
# figure for pin access.
set_global_routing_layer_adjustment M2-$routing_top_layer 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# global route
# Each extra iteration against overflow takes about a minute on this block,
# so ten bound the stage's run time.
set start [clock seconds]
utl::teeStringBegin
global_route -congestion_iterations 10 -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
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
# A path end lives only until the next search, so each is read at once.
proc worst {clock delay corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path in $clock at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}
proc total {clock delay corner} {
  set sum 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path slack]}]
    incr count
  }
  return [list $sum $count]
}
foreach clock {core_clk fabric_clk} {
  lassign [total $clock max slow] setup_tns setup_failing
  lassign [total $clock min slow] hold_tns_slow hold_failing_slow
  lassign [total $clock min fast] hold_tns_fast hold_failing_fast
  note [format "  %-10s setup SS WNS %8.1f ps TNS %9.1f ps (%d)  hold SS WNS %7.1f ps TNS %8.1f ps (%d)  hold FF WNS %7.1f ps TNS %8.1f ps (%d)" \
    $clock [worst $clock max slow] $setup_tns $setup_failing \
    [worst $clock min slow] $hold_tns_slow $hold_failing_slow \
    [worst $clock min fast] $hold_tns_fast $hold_failing_fast]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
set electrical [open $out_dir/electrical.txt]
set violations [regexp -all -line {(VIOLATED)} [read $electrical]]
close $electrical
note "slew, capacitance and fanout violations: $violations"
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
