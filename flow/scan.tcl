# Scan chains of cdf_emulator, stitched by location, sourced by the clock-tree stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops by clock
# The reset synchronizers' flops have an asynchronous clear and no scan twin,
# so they are left out here.
set flops_by_clock {}
set clock_of {}
dict for {clock count} $scan_chains_by_clock {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $clock_of [$inst getName]]} {
      error "scan flop [$inst getName] is clocked by [dict get $clock_of [$inst getName]] and $clock"
    }
    dict set clock_of [$inst getName] $clock
    lappend flops $inst
  }
  dict set flops_by_clock $clock $flops
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops on no chain's clock, first [lindex $unclocked 0]"
}

# synchronizer pairs
# A chain that ends on a synchronizer's first stage makes scan_out a second
# load of that stage. Each first stage is therefore stitched straight into its
# own second stage, so its output feeds that flop alone.
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]]} {
      if {$pin eq "D"} {
        lappend found $inst
      }
    } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flop_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
set second_of {}
foreach inst [$block getInsts] {
  if {![string match {*.stage1$_*} [$inst getName]] || ![dict exists $clock_of [$inst getName]]} continue
  set loads [flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops, not one"
  }
  set second [lindex $loads 0]
  if {[dict get $clock_of [$second getName]] ne [dict get $clock_of [$inst getName]]} {
    error "synchronizer stages [$inst getName] and [$second getName] are on different clocks"
  }
  dict set second_of [$inst getName] $second
}
set seconds [lmap inst [dict values $second_of] { $inst getName }]

# chain order
# Each core chain takes a strip of the core, west to east, with an equal
# share of flops. Within a strip the flops behind one clock gate stay
# together, so that few shift paths cross between branches of the tree, which
# differ most in latency. Each such group runs south along its west half and
# back north along its east half, in bands that alternate direction.
set band_height 2.7
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc serpentine {units} {
  global band_height
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lsort -real [lmap unit $units { lindex $unit 1 }]]
  set ys [lmap unit $units { lindex $unit 2 }]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $units {
    lassign $unit name x y
    if {$x < $middle} {
      set band [expr {int(($top - $y) / $band_height)}]
      set half 0
    } else {
      set band [expr {int(($y - $bottom) / $band_height)}]
      set half 1
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $half $band $along $unit]
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 3 }]
}

proc units_of {flops} {
  global second_of seconds
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $seconds} continue
    lassign [centre $inst] x y
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lappend units [list $name $x $y $members]
  }
  return $units
}

set chains {}
dict for {clock count} $scan_chains_by_clock {
  set units [lsort -real -index 1 [units_of [dict get $flops_by_clock $clock]]]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 3]]
  }
  set strips [lrepeat $count {}]
  set taken 0
  foreach unit $units {
    set strip [expr {min($count - 1, int(double($taken) * $count / $total))}]
    lset strips $strip [concat [lindex $strips $strip] [list $unit]]
    incr taken [llength [lindex $unit 3]]
  }
  foreach strip $strips {
    set groups {}
    foreach unit $strip {
      set clock_net [[[lindex $unit 3 0] findITerm CLK] getNet]
      dict lappend groups [$clock_net getName] $unit
    }
    set keyed {}
    dict for {net members} $groups {
      set xs [lmap unit $members { lindex $unit 1 }]
      lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members]
    }
    set chain {}
    foreach entry [lsort -real -index 0 $keyed] {
      foreach unit [serpentine [lindex $entry 1]] {
        lappend chain {*}[lindex $unit 3]
      }
    }
    lappend chains [list $clock $chain]
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains built, $scan_chains planned"
}
set chained [concat {*}[lmap entry $chains { lindex $entry 1 }]]
set distinct [lsort -unique [lmap inst $chained { $inst getName }]]
if {[llength $distinct] != [llength $chained] || [llength $distinct] != [dict size $clock_of]} {
  error "[llength $chained] places on chains for [llength $distinct] flops of [dict size $clock_of]"
}

# stitching
# SDFHx1 has only QN, so every stage inverts the shifted data. scan_in and
# scan_out get a buffer each, set down beside the chain's first and last flop.
set scan_buffer [$db findMaster $pass_buffer]
proc add_buffer {name input output near} {
  global block scan_buffer
  set inst [odb::dbInst_create $block $scan_buffer $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# The RTL ties scan_out low: the tie cell, and the buffer that synthesis may
# have put behind it, give way to the chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc free_output {bterm} {
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set driver [driver_of $input]
    if {[llength [$input getITerms]] != 1} {
      error "[$bterm getName] shares its driver with other loads"
    }
    set tie_net $input
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    error "[$bterm getName] is not tied low, so it is not free for a chain"
  }
  odb::dbInst_destroy $driver
  if {[info exists tie_net]} {
    odb::dbNet_destroy $tie_net
  }
  return $net
}

set replaced {}
set report [open $out_dir/chains.txt w]
puts $report [format "%-6s %-10s %6s  %-24s %s" chain clock flops "first flop (x, y um)" "last flop (x, y um)"]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan_in or scan_out port for chain $index"
  }
  if {[$in_port getNet] eq "NULL"} {
    odb::dbNet_create $block "scan_in\[$index\]"
    $in_port connect [$block findNet "scan_in\[$index\]"]
  }
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  add_buffer scan_in_buffer_$index [$in_port getNet] $buffered [lindex $chain 0]

  set previous $buffered
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend replaced [[$si getNet] getName]
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set last [lindex $chain end]
  if {[string match {*.stage1$_*} [$last getName]]} {
    error "chain $index ends on synchronizer stage [$last getName]"
  }
  add_buffer scan_out_buffer_$index $previous [free_output $out_port] $last
  puts $report [format "%-6d %-10s %6d  %-24s %s" $index $clock [llength $chain] \
    [format "(%.1f, %.1f)" {*}[centre [lindex $chain 0]]] [format "(%.1f, %.1f)" {*}[centre $last]]]
  incr index
}

# Placement's repair buffered some of the placeholder SI nets. Buffers left
# with no load are removed.
proc prune {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [prune $input]}]
}
set pruned 0
foreach name [lsort -unique $replaced] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr pruned [prune $net]
  }
}
puts $report "buffers of the placeholder SI nets removed: $pruned"

# balance
set core_lengths {}
foreach entry $chains {
  if {[lindex $entry 0] eq "core_clk"} {
    lappend core_lengths [llength [lindex $entry 1]]
  }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts $report [format "core_clk chains %d to %d flops, spread %.2f%% of the longest" $shortest $longest $spread]
puts $report "synchronizer first stages stitched into their second stage: [dict size $second_of]"
close $report
if {$spread > 10.0} {
  error "core_clk chains spread by [format %.1f $spread]%, more than 10%"
}

# Every scan flop's SI now comes from the chain, never from its own output.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan flop [$inst getName] still takes SI from its own QN"
  }
}
check_supplies
