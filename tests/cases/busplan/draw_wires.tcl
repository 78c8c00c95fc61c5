# Copy of a placed database with drawn wires, for the bus plan check's layer items
# Env: BUSPLAN_INPUT, BUSPLAN_OUTPUT, BUSPLAN_PATTERN (flops whose bus is drawn on BUSPLAN_LAYER),
# BUSPLAN_OTHER_LAYER (every other signal net). Each wire is a straight L from the driver to
# each load, never a legal route: only its layers and lengths are read.
read_db $::env(BUSPLAN_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pattern [string map {[ \\[ ] \\]} $::env(BUSPLAN_PATTERN)]
set repeaters {BUF* INV* HB*}

proc repeater {inst} {
  global repeaters
  foreach name $repeaters {
    if {[string match $name [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# bus of the chosen flops, through buffers and inverters
set queue {}
foreach inst [$block getInsts] {
  if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
}
set chosen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $chosen $net]} continue
  dict set chosen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
if {[dict size $chosen] == 0} {
  error "no net starts at $::env(BUSPLAN_PATTERN)"
}

# wires
set chosen_layer [$tech findLayer $::env(BUSPLAN_LAYER)]
set other_layer [$tech findLayer $::env(BUSPLAN_OTHER_LAYER)]
set encoder [odb::dbWireEncoder]
set drawn 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {!$ok} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {[llength $driver] == 0 || [llength $loads] == 0} continue
  set layer [expr {[dict exists $chosen $net] ? $chosen_layer : $other_layer}]
  $encoder begin [odb::dbWire_create $net]
  lassign $driver x0 y0
  foreach load $loads {
    lassign $load x1 y1
    if {$x1 == $x0 && $y1 == $y0} continue
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    if {$x1 != $x0} {
      $encoder addPoint $x1 $y0
    }
    if {$y1 != $y0} {
      $encoder addPoint $x1 $y1
    }
  }
  $encoder end
  incr drawn
}
puts "drew $drawn nets, [dict size $chosen] of them on [$chosen_layer getName], the rest on [$other_layer getName]"
write_db $::env(BUSPLAN_OUTPUT)
