# Views, constraints and timing summaries shared by the stages after placement

# The macros have a typical view only, so both corners take it.
proc read_corner_views {} {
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
}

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

# The functional SDC does not read the scan ports' file, so it is read here
# once the chains drive the ports. scan_enable stays free, as in placement, so
# that hold repair sees the shift paths; half a shift cycle bounds it, and
# sign-off holds it by case analysis in each mode.
proc read_flow_constraints {} {
  read_checked flow/constraints/func.sdc
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    read_checked flow/constraints/scan_ports.sdc
  }
  unset_case_analysis [get_ports scan_enable]
  set_input_delay 0 -clock core_clk [get_ports scan_enable]
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_enable]
  set_false_path -hold -from [get_ports scan_enable]
}

# A path end lives only until the next search, so each is read at once.
proc worst_slack {clock delay corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path in $clock at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_slack {clock delay corner} {
  set sum 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set sum [expr {$sum + [get_property $path slack]}]
    incr count
  }
  return [list $sum $count]
}

# Setup at SS, hold at SS and FF for each clock, the bounded paths, and the
# path and electrical reports beside them.
proc timing_summary {out_dir} {
  foreach clock {core_clk fabric_clk} {
    lassign [total_slack $clock max slow] setup_tns setup_failing
    lassign [total_slack $clock min slow] hold_tns_slow hold_failing_slow
    lassign [total_slack $clock min fast] hold_tns_fast hold_failing_fast
    note [format "  %-10s setup SS WNS %8.1f ps TNS %9.1f ps (%d)  hold SS WNS %7.1f ps TNS %8.1f ps (%d)  hold FF WNS %7.1f ps TNS %8.1f ps (%d)" \
      $clock [worst_slack $clock max slow] $setup_tns $setup_failing \
      [worst_slack $clock min slow] $hold_tns_slow $hold_failing_slow \
      [worst_slack $clock min fast] $hold_tns_fast $hold_failing_fast]
  }
  set bounded [find_timing_paths -path_group [list {path delay}] -path_delay max -scenes slow -group_path_count 1]
  if {[llength $bounded]} {
    note [format "  crossings, resets and scan enable, worst slack against their bound %8.1f ps" [get_property [lindex $bounded 0] slack]]
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
  set electrical [open $out_dir/electrical.txt]
  set violations [regexp -all -line {(VIOLATED)} [read $electrical]]
  close $electrical
  note "slew, capacitance and fanout violations: $violations"
}

# Insertion delay and slew at every register clock pin, macros included, at SS.
proc clock_summary {} {
  foreach clock {core_clk fabric_clk} {
    set arrivals {}
    set slews {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    note [format "  %-10s %5d sinks  insertion %6.1f to %6.1f ps, mean %6.1f  spread %5.1f ps  slew at most %5.1f ps" \
      $clock [llength $arrivals] $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
  }
}
