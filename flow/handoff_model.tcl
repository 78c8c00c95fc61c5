# Liberty models of the routed cdf_emulator at one corner in one mode, late and early
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(HANDOFF_THREADS)

set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_BUILD)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# One corner only: with several loaded, every model gets the slow clock-to-output.
suppress_message STA 1212
# Sequential cells come from the copies whose clock gates time in scan shift.
foreach lib [concat [corner_libs $corner] [macro_libs]] {
  if {[string match *_SEQ_* $lib]} {
    set lib $out_dir/liberty/[file tail $lib]
  }
  read_liberty $lib
}
read_db $source_dir/$design.odb
read_spef $out_dir/${design}_$corner.spef
read_checked $out_dir/model/$mode.sdc

set library ${design}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design $out_dir/$library.body
set body [open $out_dir/$library.body]
set text [read $body]
close $body
file delete $out_dir/$library.body

# write_timing_model turns the supply pins into signal inputs. They are taken
# out, because the netlist for timing has no supply ports; the LEF keeps them.
set supplies [regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text]
if {$supplies != 2} {
  error "expected the supply pins VDD and VSS in the model, found $supplies"
}

# Port figures in ps by transition: the worst slack from each input to the
# registers, the latest and earliest arrival at each output from a clock, and
# the latest from each input that reaches an output.
proc port_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set outputs {}
    foreach transition {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${transition}_from $port -path_delay $delay \
                        -group_path_count 1000000 -endpoint_path_count 1] {
          set endpoint [get_full_name [get_property $path endpoint]]
          set slack [get_property $path slack]
          if {[string first / $endpoint] < 0} {
            lappend outputs $endpoint
            continue
          }
          set key "$name $delay $transition"
          if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
            dict set figures $key $slack
          }
        }
      }
    }
    foreach output [lsort -unique $outputs] {
      foreach transition {rise fall} {
        set paths [find_timing_paths -from $port -${transition}_to [get_ports $output] -path_delay max -group_path_count 1]
        if {[llength $paths]} {
          dict set figures "$output $name max $transition" \
            [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach delay {max min} {
        set paths [find_timing_paths -from [all_clocks] -${transition}_to $port -path_delay $delay -group_path_count 1]
        if {[llength $paths]} {
          dict set figures "$name clock $delay $transition" \
            [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        }
      }
    }
  }
  return $figures
}

# derates
# write_timing_model sets the SDC's derates aside while it times the block, so
# its arcs are nominal. The block is timed here with them and without them, and
# each arc is moved by the difference: setup and clock-to-output by the late
# paths, hold and the early model's clock-to-output by the early ones. The
# chip then leaves the models underated.
set derated [port_figures]
unset_timing_derate
set nominal [port_figures]

# The resets are bounded from the port by one period of their own clock,
# clock latency aside. Their setup arcs hold that bound's path, the delay to
# the synchronizers and the recovery time, so the chip times them as a budget
# against the clock at the block's pin, as the block's own constraint does.
set reset_bounds [dict create \
  core_rst_n [get_property [get_clocks core_clk] period] \
  fabric_rst_n [get_property [get_clocks fabric_clk] period]]

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    error "no timed path for the model arc at $key"
  }
  return [dict get $figures $key]
}

# New value of one table entry. Slews and the clock tree paths stay as written.
proc arc_value {view pin related type table value} {
  global derated nominal reset_bounds
  switch -glob $table {
    rise_* - cell_rise { set transition rise }
    fall_* - cell_fall { set transition fall }
  }
  switch $type {
    setup_rising {
      set slack [figure $derated "$pin max $transition"]
      if {[dict exists $reset_bounds $pin]} {
        return [expr {[dict get $reset_bounds $pin] - $slack}]
      }
      return [expr {$value + [figure $nominal "$pin max $transition"] - $slack}]
    }
    hold_rising {
      return [expr {$value + [figure $nominal "$pin min $transition"] - [figure $derated "$pin min $transition"]}]
    }
    rising_edge {
      set late [figure $nominal "$pin clock max $transition"]
      set delay [expr {$view eq "early" ? "min" : "max"}]
      return [expr {$value + [figure $derated "$pin clock $delay $transition"] - $late}]
    }
    combinational {
      # The resets' paths to the port handshakes have no hold check, so both models take the late delay.
      set late [figure $nominal "$pin $related max $transition"]
      return [expr {$value + [figure $derated "$pin $related max $transition"] - $late}]
    }
  }
  error "no rule for the $type arc of $pin"
}

foreach view {late early} {
  set name [expr {$view eq "late" ? $library : "${library}_early"}]
  set lines {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      if {!($table in {rise_transition fall_transition} || [string match *clock_tree_path $type])} {
        set values [join [lmap value [split $values ,] {
          format %.5f [arc_value $view $pin $related $type $table [string trim $value]]
        }] ,]
      }
      set line "$head$values$tail"
    } elseif {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    }
    lappend lines $line
  }

  set lib [open $out_dir/$name.lib w]
  puts $lib "/* $design timing model, $mode mode, $corner corner, $view paths with the block's derates,"
  puts $lib "   generated by flow/handoff_model.tcl from the final database, its $corner SPEF"
  puts $lib "   and the hand-off SDC without driving cells */"
  puts -nonewline $lib [join $lines "\n"]
  close $lib
}
puts "HANDOFF MODEL WRITTEN $mode $corner"
