# Bus plan of cdf_emulator, held against a placed or routed database
# Run from the project root: openroad -no_init -exit scripts/check_bus_plan.tcl
# with CHECK_INPUT set to the .odb. The plan's tables are read from the bus
# plan document. With CHECK_ROUTED=1 a layer item that cannot be measured fails.
set plan_file doc/bus_plan.rst
set flop_masters {DFF* SDF*}
set repeater_masters {BUF* INV* HB*}

set failures 0
set not_run {}
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures not_run
  if {$failures} {
    puts "BUS PLAN CHECK FAIL ($failures)"
    exit 1
  }
  if {[llength $not_run]} {
    puts "BUS PLAN CHECK PARTIAL, not measured: [join $not_run {, }]"
    exit 0
  }
  puts "BUS PLAN CHECK PASS"
  exit 0
}

# plan tables
# Every list-table of the document is read as its title and rows of cells.
proc read_tables {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set tables {}
  set title ""
  set rows {}
  set row {}
  foreach line $lines {
    if {[regexp {^\.\. list-table::\s*(.*)$} $line -> heading]} {
      if {$title ne ""} {
        if {[llength $row]} { lappend rows $row }
        dict set tables $title $rows
      }
      set title [string trim $heading]
      set rows {}
      set row {}
      continue
    }
    if {$title eq ""} continue
    if {[regexp {^\s*$} $line] || [regexp {^\s+:\w} $line]} continue
    if {[regexp {^\s+\* -\s?(.*)$} $line -> text]} {
      if {[llength $row]} { lappend rows $row }
      set row [list $text]
    } elseif {[llength $row] && [regexp {^\s+-\s?(.*)$} $line -> text]} {
      lappend row $text
    } elseif {[llength $row] && [regexp {^\s+(\S.*)$} $line -> text]} {
      lset row end "[lindex $row end] $text"
    } else {
      if {[llength $row]} { lappend rows $row }
      dict set tables $title $rows
      set title ""
      set rows {}
      set row {}
    }
  }
  if {$title ne ""} {
    if {[llength $row]} { lappend rows $row }
    dict set tables $title $rows
  }
  return $tables
}

# Rows become dictionaries keyed by the header row.
proc table_rows {tables title} {
  if {![dict exists $tables $title]} {
    error "no table \"$title\""
  }
  set rows [dict get $tables $title]
  set header [lmap cell [lindex $rows 0] { string trim $cell }]
  set entries {}
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $header]} {
      error "table \"$title\": row \"[lindex $row 0]\" has [llength $row] cells, the header [llength $header]"
    }
    set entry {}
    foreach key $header value $row {
      dict set entry $key [string trim $value]
    }
    lappend entries $entry
  }
  if {[llength $entries] == 0} {
    error "table \"$title\" has no rows"
  }
  return $entries
}

proc literals {text} {
  return [lmap {all inner} [regexp -all -inline {``([^`]+)``} $text] { set inner }]
}

proc item_name {text} {
  return [string map {" " _} [string tolower [string trim $text]]]
}

set lanes {0 1}
if {[catch {
  set tables [read_tables $plan_file]
  set tolerance {}
  foreach entry [table_rows $tables Tolerances] {
    dict set tolerance [dict get $entry quantity] [dict get $entry "tolerance (um)"]
  }
  set spread_tolerance [dict get $tolerance "middle 90% past the x window"]
  set half_tolerance [dict get $tolerance "middle 90% past the centre line"]
  set groups {}
  set buses {}
  foreach lane $lanes {
    foreach entry [table_rows $tables "Lane $lane register groups"] {
      set name [dict get $entry group]
      set patterns [literals [dict get $entry instances]]
      if {![regexp {^(\d+(?:\.\d+)?) to (\d+(?:\.\d+)?)$} [dict get $entry "x window (um)"] -> low high] || $low >= $high} {
        error "lane $lane $name: window \"[dict get $entry {x window (um)}]\" is not \"LOW to HIGH\""
      }
      set half [dict get $entry half]
      if {$half ni {north south} || [llength $patterns] == 0} {
        error "lane $lane $name: half \"$half\" or no instance pattern"
      }
      lappend groups [dict create lane $lane name $name patterns $patterns low $low high $high half $half]
    }
    foreach entry [table_rows $tables "Lane $lane buses"] {
      set name [dict get $entry bus]
      set layers [regexp -all -inline {M\d} [dict get $entry layers]]
      if {![regexp {^(\d+)%$} [dict get $entry "share on those layers"] -> share] || [llength $layers] == 0} {
        error "lane $lane $name: layers \"[dict get $entry layers]\" or share \"[dict get $entry {share on those layers}]\" unreadable"
      }
      set source [dict get $entry source]
      set ports [literals $source]
      lappend buses [dict create lane $lane name $name source $source ports $ports layers $layers share $share]
    }
  }
} message]} {
  result plan 0 "$plan_file: $message"
  finish
}
result plan 1 "$plan_file: [llength $groups] register groups and [llength $buses] buses in [llength $lanes] lanes"

# database
if {![info exists ::env(CHECK_INPUT)] || ![file readable $::env(CHECK_INPUT)]} {
  result input 0 "CHECK_INPUT names no readable database"
  finish
}
set input $::env(CHECK_INPUT)
read_db $input
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# A pattern's brackets are literal, so only * stays a wildcard.
proc glob_of {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [glob_of $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# group members
set members {}
for {set index 0} {$index < [llength $groups]} {incr index} {
  dict set members $index {}
}
foreach inst [$block getInsts] {
  if {![matches [[$inst getMaster] getName] $flop_masters]} continue
  set name [string map {\\ {}} [$inst getName]]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {[matches $name [dict get [lindex $groups $index] patterns]]} {
      dict lappend members $index $inst
    }
  }
}

# The spread is the middle 90% of the flops, so a few strays do not move it.
proc middle {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  return [list [lindex $sorted [expr {int(floor(0.05 * $last))}]] [lindex $sorted [expr {int(ceil(0.95 * $last))}]]]
}

# register groups
set group_insts {}
for {set index 0} {$index < [llength $groups]} {incr index} {
  set group [lindex $groups $index]
  set lane [dict get $group lane]
  set name [dict get $group name]
  set item "lane$lane.[item_name $name]"
  set insts [dict get $members $index]
  dict set group_insts "$lane $name" $insts
  if {[llength $insts] == 0} {
    result $item 0 "0 flops match [join [dict get $group patterns] { }]"
    continue
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [middle $xs] x_low x_high
  lassign [middle $ys] y_low y_high
  set low [dict get $group low]
  set high [dict get $group high]
  set problems {}
  if {$x < $low || $x > $high} {
    lappend problems "centroid outside the window"
  }
  if {$x_low < $low - $spread_tolerance || $x_high > $high + $spread_tolerance} {
    lappend problems "spread more than $spread_tolerance um past the window"
  }
  if {[dict get $group half] eq "north"} {
    set in_half [expr {min($y, $y_low) >= $centre_y - $half_tolerance}]
  } else {
    set in_half [expr {max($y, $y_high) <= $centre_y + $half_tolerance}]
  }
  if {!$in_half} {
    lappend problems "not in the [dict get $group half] half"
  }
  set detail [format "%d flops, centroid (%.1f, %.1f) um, middle 90%% x %.1f to %.1f and y %.1f to %.1f, window %s to %s, %s half%s" \
    [llength $insts] $x $y $x_low $x_high $y_low $y_high $low $high [dict get $group half] \
    [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
  result $item [expr {[llength $problems] == 0}] $detail
}

# bus nets
# A bus is every net from its source through buffers and inverters, up to the
# first cell that is neither: forward from flops and input ports, backward
# from output ports.
proc repeater {inst} {
  global repeater_masters
  return [matches [[$inst getMaster] getName] $repeater_masters]
}

proc bus_nets {forward backward} {
  set seen {}
  foreach {queue direction} [list $forward forward $backward backward] {
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![repeater $inst]} continue
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend queue [$pin getNet]
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
              lappend queue [$pin getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $seen]
}

# Wire length on each layer, in um, from the routed segments; vias are left out.
# A segment's rectangle runs half a width past each end, so its length is the
# long side less the short one.
proc layer_lengths {nets} {
  set lengths {}
  set routed 0
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer [expr {$long - $short}]
      }
    }
  }
  return [list $routed [dict map {layer length} $lengths { um $length }]]
}

# bus layers
set required [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
set any_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set any_wire 1
    break
  }
}
foreach bus $buses {
  set lane [dict get $bus lane]
  set item "lane$lane.[item_name [dict get $bus name]].layers"
  set forward {}
  set backward {}
  if {[llength [dict get $bus ports]]} {
    foreach bterm [$block getBTerms] {
      if {![matches [$bterm getName] [dict get $bus ports]]} continue
      if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
      } else {
        lappend backward [$bterm getNet]
      }
    }
    set from "[llength $forward] input and [llength $backward] output ports"
  } else {
    set key "$lane [dict get $bus source]"
    if {![dict exists $group_insts $key]} {
      result $item 0 "source \"[dict get $bus source]\" is no register group of lane $lane"
      continue
    }
    foreach inst [dict get $group_insts $key] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend forward [$iterm getNet]
        }
      }
    }
    set from "[llength $forward] flop outputs"
  }
  set start [concat $forward $backward]
  if {[llength $start] == 0} {
    result $item 0 "no net starts at [dict get $bus source]"
    continue
  }
  # A net with a single terminal (an input bit that nothing reads) has no wire.
  set nets {}
  foreach net [bus_nets $forward $backward] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  if {!$any_wire} {
    if {$required} {
      result $item 0 "[llength $nets] nets from $from, but the database has no routed signal wire"
    } else {
      puts "NOT RUN $item: [llength $nets] nets from $from, no routed wires in this database"
      lappend not_run $item
    }
    continue
  }
  lassign [layer_lengths $nets] routed lengths
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {$routed < [llength $nets] || $total <= 0} {
    result $item 0 "$routed of [llength $nets] nets from $from routed"
    continue
  }
  set planned 0.0
  set shares {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / $total}]
    if {$layer in [dict get $bus layers]} {
      set planned [expr {$planned + $share}]
    }
    if {$share >= 0.5} {
      lappend shares [format "%s %.0f%%" $layer $share]
    }
  }
  result $item [expr {$planned >= [dict get $bus share]}] \
    [format "%d nets from %s, %.0f um of wire (%.1f um per source bit), by layer %s, %.0f%% on %s, plan at least %s%%" \
      [llength $nets] $from $total [expr {$total / [llength $start]}] [join $shares { }] \
      $planned [join [dict get $bus layers] { and }] [dict get $bus share]]
}

finish
