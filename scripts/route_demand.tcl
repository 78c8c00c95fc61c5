# Global-route demand across cut lines of the lane band and the pin channels
# openroad -no_init -exit scripts/route_demand.tcl with DEMAND_INPUT (a database with route guides)
# and DEMAND_REPORT set. Each cut counts the nets whose guides cross it, by layer and by bus, against
# the tracks that the layer has along the cut outside the supply straps.

set input $::env(DEMAND_INPUT)
set report_path $::env(DEMAND_REPORT)
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  error "$input holds no route guides"
}

set report [open $report_path w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# lane rows and band
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
if {[llength $regfiles] != 16} {
  error "found [llength $regfiles] register files, not 16"
}
set row_west 1e12
set row_east -1e12
set band_low -1e12
set band_high 1e12
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $regfiles {
  set box [$inst getBBox]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
  if {[$box yMin] > $middle} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# Tracks of a layer that cross the cut between low and high, less those under supply wires.
proc free_tracks {layer low high cut_vertical position} {
  global block
  set pitch [$layer getPitch]
  set total [expr {($high - $low) / $pitch}]
  set covered 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
        if {$cut_vertical} {
          if {[$wire xMin] > $position || [$wire xMax] < $position} continue
          set from [expr {max($low, [$wire yMin])}]
          set to [expr {min($high, [$wire yMax])}]
        } else {
          if {[$wire yMin] > $position || [$wire yMax] < $position} continue
          set from [expr {max($low, [$wire xMin])}]
          set to [expr {min($high, [$wire xMax])}]
        }
        if {$to > $from} {
          set covered [expr {$covered + ($to - $from + $pitch) / $pitch}]
        }
      }
    }
  }
  return [expr {max(0, $total - $covered)}]
}

# A net is named by the units at either end of its logic cone: the modules
# of the registers, macros and ports that reach it and that it reaches,
# through gates only.
proc unit_name {name} {
  regsub -all {\\} $name {} name
  set parts [split $name .]
  set unit [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
  regsub {\[.*} $unit {} unit
  regsub {\$.*} $unit {} unit
  return $unit
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]}]
}

proc cone_units {net direction} {
  set seen {}
  set units {}
  set frontier [list $net]
  set steps 0
  while {[llength $frontier] && $steps < 4000} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getId]]} continue
      dict set seen [$current getId] 1
      incr steps
      if {[llength [$current getBTerms]]} {
        dict set units port 1
      }
      foreach iterm [$current getITerms] {
        set output [$iterm isOutputSignal]
        if {($direction eq "back") != $output} continue
        set inst [$iterm getInst]
        if {[is_boundary $inst]} {
          dict set units [unit_name [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
          if {($direction eq "back" && [$other isInputSignal]) || ($direction ne "back" && [$other isOutputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set names [lsort [dict keys $units]]
  if {[llength $names] > 3} {
    return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
  }
  return [join $names " + "]
}

proc bus_name {net} {
  global bus_cache
  set id [$net getId]
  if {![info exists bus_cache($id)]} {
    set bus_cache($id) "[cone_units $net back] -> [cone_units $net forward]"
  }
  return $bus_cache($id)
}

# Every guide once: net index, layer name and box.
set guides {}
set net_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set index [llength $net_names]
  lappend net_names $net
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides $index [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Counts the nets whose guides cross the cut, by layer and by bus.
proc cut_demand {cut_vertical position low high} {
  global guides net_names
  set crossed {}
  foreach {index layer x0 y0 x1 y1} $guides {
    if {$cut_vertical} {
      if {$x0 < $position && $x1 > $position && $y1 > $low && $y0 < $high} {
        dict set crossed $index $layer 1
      }
    } elseif {$y0 < $position && $y1 > $position && $x1 > $low && $x0 < $high} {
      dict set crossed $index $layer 1
    }
  }
  set by_layer {}
  set by_bus {}
  dict for {index layer_set} $crossed {
    foreach layer [dict keys $layer_set] {
      dict incr by_layer $layer
    }
    dict incr by_bus [bus_name [lindex $net_names $index]]
  }
  return [list $by_layer $by_bus]
}

proc cut_table {title cut_vertical position low high} {
  global layers
  lassign [cut_demand $cut_vertical $position $low $high] by_layer by_bus
  note ""
  note "$title"
  note [format "  %-6s %8s %8s %7s" layer nets tracks usage]
  set total_nets 0
  set total_tracks 0
  foreach layer $layers {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal != $cut_vertical} continue
    set name [$layer getName]
    set nets [expr {[dict exists $by_layer $name] ? [dict get $by_layer $name] : 0}]
    set tracks [free_tracks $layer $low $high $cut_vertical $position]
    incr total_nets $nets
    incr total_tracks $tracks
    note [format "  %-6s %8d %8d %6.0f%%" $name $nets $tracks [expr {$tracks ? 100.0 * $nets / $tracks : 0}]]
  }
  note [format "  %-6s %8d %8d %6.0f%%" all $total_nets $total_tracks [expr {$total_tracks ? 100.0 * $total_nets / $total_tracks : 0}]]
  set buses [lsort -integer -decreasing -stride 2 -index 1 $by_bus]
  note "  largest buses across the cut"
  foreach {bus count} [lrange $buses 0 29] {
    note [format "    %5d  %s" $count $bus]
  }
}

note "route demand from the guides of $input"
note "lane rows x [um $row_west] to [um $row_east] um, band between them y [um $band_low] to [um $band_high] um"

# Vertical cuts through the band, west to east, and one east of the rows.
set step [expr {($row_east - $row_west) / 6}]
for {set index 0} {$index <= 6} {incr index} {
  set x [expr {round($row_west + $index * $step)}]
  cut_table "band, vertical cut at x [um $x] um, y [um $band_low] to [um $band_high] um" 1 $x $band_low $band_high
}
# The west gap between the saved store's column and the lane rows.
set x [expr {round($row_west - 5000)}]
cut_table "west gap, vertical cut at x [um $x] um, whole core height" 1 $x [$core yMin] [$core yMax]

# The saved store's channel between its two pairs of macros.
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_64x256}} {
    lappend column [$inst getBBox]
  }
}
set small_east [tcl::mathfunc::min {*}[lmap box $column { $box xMax }]]
set large_west [tcl::mathfunc::max {*}[lmap box $column { $box xMin }]]
set x [expr {($small_east + $large_west) / 2}]
cut_table "saved store channel, vertical cut at x [um $x] um, whole core height" 1 $x [$core yMin] [$core yMax]

# Each pin channel of the lane rows, cut where it opens into the band.
foreach inst $regfiles {
  set box [$inst getBBox]
  foreach other $regfiles {
    set far [$other getBBox]
    set gap [expr {[$far xMin] - [$box xMax]}]
    if {$gap <= 0 || $gap > 12000 || [$far yMin] != [$box yMin]} continue
    set north [expr {[$box yMin] > $middle}]
    set y [expr {$north ? [$box yMin] : [$box yMax]}]
    cut_table "pin channel of [string map {\\ {}} [$inst getName]] and [string map {\\ {}} [$other getName]] at x [um [$box xMax]] to [um [$far xMin]] um, horizontal cut at y [um $y] um" \
      0 $y [$box xMax] [$far xMin]
  }
}
close $report
