# Read-back of the hand-off views as chip integration reads them
source flow/config.tcl
source flow/timing.tcl
set_thread_count 3

set views $::env(CHECK_VIEWS)
set out_dir $::env(CHECK_OUT)
set step $::env(CHECK_STEP)
file mkdir $out_dir
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures step
  if {$failures} {
    puts "HANDOFF CHECK $step FAIL ($failures)"
    exit 1
  }
  puts "HANDOFF CHECK $step PASS"
}

# Worst setup and hold slack in ps at every port but the clocks, after one
# full update: an input's slack covers every path from it, an output's every
# path to it. A port that no path reaches gives "none".
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks [open $file w]
  foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
    if {$port in $clock_ports} continue
    # The timer gives an input that drives no pin (one the design leaves unread)
    # the slack of its own input delay, as if the port were its endpoint.
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set unread [expr {[get_property [get_ports $port] direction] eq "input" &&
      ($net eq "NULL" || [llength [$net getITerms]] == 0)}]
    set row [list $port]
    foreach side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      if {$unread || $slack eq "INF" || abs($slack) > 1e6} {
        lappend row none
      } else {
        lappend row [format %.2f $slack]
      }
    }
    puts $slacks [join $row " "]
  }
  close $slacks
}

proc read_slacks {file} {
  set slacks {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 3} {
      error "unreadable line in $file: $line"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  return $slacks
}

# Port groups by interface, for the summary
set port_groups {
  "west inputs"     {sym*_valid sym*_data*}
  "west outputs"    {sym*_ready}
  "east inputs"     {cost*_ready}
  "east outputs"    {cost*_valid cost*_data*}
  "AHB inputs"      {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  "AHB outputs"     {ahb_hreadyout ahb_hresp ahb_hrdata*}
  "scan inputs"     {scan_in*}
  "scan outputs"    {scan_out*}
  "resets"          {core_rst_n fabric_rst_n}
  "test controls"   {scan_mode scan_enable}
}

proc port_group {port} {
  global port_groups
  foreach {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}

# Expected edge and layers of a signal pin, from the floorplan's settings
proc pin_place {port} {
  global west_pin_layers east_pin_layers north_pin_layer
  if {[string match sym* $port]} {
    return [list west $west_pin_layers]
  }
  if {[string match cost* $port]} {
    return [list east $east_pin_layers]
  }
  return [list north [list $north_pin_layer]]
}

switch $step {
  ports {
    # netlist, linked against the kit's cells, then the block's abstract beside it
    set netlist $::env(CHECK_NETLIST)
    set with_supply $::env(CHECK_SUPPLY)
    suppress_message ORD 2011
    foreach lef [cell_lefs] {
      read_lef $lef
    }
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "no macro $design in $views/$design.lef"
      finish
    }

    set netlist_ports {}
    foreach bterm [$block getBTerms] {
      dict set netlist_ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {!$with_supply && [$mterm getSigType] in {POWER GROUND}} continue
      dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
    }

    # port agreement
    set agreed 0
    foreach name [lsort [dict keys $netlist_ports]] {
      if {![dict exists $lef_pins $name]} {
        fail "port $name of [file tail $netlist] has no pin in the LEF"
        continue
      }
      set netlist_io [lindex [dict get $netlist_ports $name] 0]
      set lef_io [lindex [dict get $lef_pins $name] 0]
      if {$netlist_io ne $lef_io} {
        fail "port $name is $netlist_io in [file tail $netlist] and $lef_io in the LEF"
        continue
      }
      incr agreed
    }
    foreach name [lsort [dict keys $lef_pins]] {
      if {![dict exists $netlist_ports $name]} {
        fail "LEF pin $name is not a port of [file tail $netlist]"
      }
    }
    puts "ports: [dict size $netlist_ports] in [file tail $netlist], [dict size $lef_pins] LEF pins, $agreed agree in name and direction"

    # supply connections of every cell, for the LVS netlist
    if {$with_supply} {
      set floating 0
      set insts [$block getInsts]
      foreach inst $insts {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
          }
        }
      }
      if {$floating} {
        fail "$floating supply pins of cells are not connected in [file tail $netlist]"
      }
      puts "cells: [llength $insts] in [file tail $netlist], $floating supply pins unconnected"
    }

    # pin sides and layers
    set width [$master getWidth]
    set height [$master getHeight]
    set placed 0
    set supply_shapes 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $shapes] == 0} {
        fail "LEF pin $name has no shape"
        continue
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
          if {[lindex $shape 0] ne $grid_top_layer} {
            fail "supply pin $name has a shape on [lindex $shape 0], not $grid_top_layer"
          }
          incr supply_shapes
        }
        continue
      }
      lassign [pin_place $name] side layers
      set good 1
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        switch $side {
          west { set on_edge [expr {$x0 == 0}] }
          east { set on_edge [expr {$x1 == $width}] }
          north { set on_edge [expr {$y1 == $height}] }
        }
        if {!$on_edge || $layer ni $layers} {
          fail "pin $name is on $layer at ($x0 $y0 $x1 $y1), expected the $side edge on [join $layers /]"
          set good 0
        }
      }
      incr placed $good
    }
    puts "pins: $placed signal pins on their edge and layers, $supply_shapes supply pin shapes on $grid_top_layer"
    foreach supply {VDD VSS} {
      if {[$master findMTerm $supply] eq "NULL"} {
        fail "the LEF has no supply pin $supply"
      }
    }

    # obstructions, every routing layer up to the block's top and none above
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set blocked [$layer getName] 1
      }
    }
    set top [[[ord::get_db_tech] findLayer $routing_top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set name [$layer getName]
      if {[$layer getRoutingLevel] <= $top && ![dict exists $blocked $name]} {
        fail "no obstruction on $name"
      }
      if {[$layer getRoutingLevel] > $top && [dict exists $blocked $name]} {
        fail "obstruction on $name, which belongs to the chip"
      }
    }
    puts "obstructions on [join [lsort [dict keys $blocked]] " "]"
    puts [format "outline %.3f x %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]

    # The wrapper for the timing read-back instantiates the block by its LEF pins.
    if {!$with_supply} {
      set buses {}
      foreach name [dict keys $lef_pins] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
          dict lappend buses $base $index
        } else {
          dict set buses $name {}
        }
        dict set directions [regsub {\[\d+\]$} $name ""] [string tolower [lindex [dict get $lef_pins $name] 0]]
      }
      set wrapper [open $out_dir/wrapper.v w]
      puts $wrapper "module handoff_wrapper ([join [lsort [dict keys $buses]] {, }]);"
      foreach base [lsort [dict keys $buses]] {
        set indexes [dict get $buses $base]
        set range [expr {[llength $indexes] ? "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] " : ""}]
        puts $wrapper "  [dict get $directions $base] $range$base;"
      }
      puts $wrapper "  $design u_block ([join [lmap base [lsort [dict keys $buses]] { string cat ".$base\($base\)" }] {, }]);"
      puts $wrapper "endmodule"
      close $wrapper
    }
    finish
  }

  flat {
    # the routed block at one corner, with the hand-off SPEF and SDC
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    suppress_message STA 1212
    foreach lib [concat [corner_libs $corner] [macro_libs]] {
      if {[string match *_SEQ_* $lib]} {
        set lib $views/liberty/[file tail $lib]
      }
      read_liberty $lib
    }
    read_db $::env(CHECK_SOURCE)/$design.odb
    read_spef $views/${design}_$corner.spef
    read_checked $views/${design}_$mode.sdc
    write_port_slacks $out_dir/flat_${mode}_$corner.txt
    finish
  }

  wrapper {
    # the block as a cell of its Liberty model, by its LEF, in a wrapper
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set tolerance $::env(CHECK_TOLERANCE_PS)
    read_lef [lindex [cell_lefs] 0]
    read_lef $views/$design.lef
    suppress_message STA 1212
    # the driving cell's library, then the late model for setup and the early one for hold
    read_liberty [lsearch -inline [corner_libs $corner] *INVBUF_RVT*]
    set library ${design}_${mode}_$corner
    read_liberty -max $views/$library.lib
    read_liberty -min $views/${library}_early.lib
    read_verilog $out_dir/wrapper.v
    link_design handoff_wrapper

    # Liberty pins against the LEF's
    set lef_master [[ord::get_db] findMaster $design]
    set lef_pins {}
    foreach mterm [$lef_master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    foreach model_library [list $library ${library}_early] {
      set model_pins 0
      foreach pin [get_lib_pins -of_objects [get_lib_cells $model_library/$design]] {
        set name [get_name $pin]
        if {[$pin is_bus] || [$pin is_bundle]} continue
        incr model_pins
        if {![dict exists $lef_pins $name]} {
          fail "pin $name of $model_library is not a LEF pin"
        } elseif {[dict get $lef_pins $name] ne [get_property $pin direction]} {
          fail "pin $name of $model_library is [get_property $pin direction], [dict get $lef_pins $name] in the LEF"
        }
      }
      if {$model_pins != [dict size $lef_pins]} {
        fail "$model_library has $model_pins pins and the LEF [dict size $lef_pins] signal pins"
      }
      puts "model pins: $model_pins in $model_library, LEF signal pins: [dict size $lef_pins]"
    }

    read_checked $views/${design}_$mode.sdc
    write_port_slacks $out_dir/wrapper_${mode}_$corner.txt

    # each port against the flat block, summed up by group
    set flat [read_slacks $::env(CHECK_FLAT)/${mode}_$corner.txt]
    set model [read_slacks $out_dir/wrapper_${mode}_$corner.txt]
    set summary {}
    foreach port [lsort [dict keys $flat]] {
      set group [port_group $port]
      if {![dict exists $model $port]} {
        fail "$mode $corner: port $port missing in the wrapper"
        continue
      }
      foreach side {setup hold} flat_slack [dict get $flat $port] model_slack [dict get $model $port] {
        dict update summary "$group $side" entry {
          dict incr entry ports
          if {$flat_slack eq "none" || $model_slack eq "none"} {
            if {$flat_slack ne $model_slack} {
              fail "$mode $corner: $side at $port is $flat_slack flat and $model_slack by the model"
              dict incr entry misses
            }
            continue
          }
          set difference [expr {$model_slack - $flat_slack}]
          if {abs($difference) > $tolerance} {
            fail [format "%s %s: %s at %s is %.1f ps flat and %.1f ps by the model" $mode $corner $side $port $flat_slack $model_slack]
            dict incr entry misses
          }
          foreach {key value} [list flat $flat_slack model $model_slack] {
            if {![dict exists $entry $key] || $value < [dict get $entry $key]} {
              dict set entry $key $value
            }
          }
          if {![dict exists $entry worst] || abs($difference) > abs([dict get $entry worst])} {
            dict set entry worst $difference
          }
        }
      }
    }
    # A group that the flat block does not time shows a constraint or library fault.
    foreach {group patterns} $port_groups {
      if {$group eq "test controls"} continue
      if {![dict exists $summary "$group setup" flat]} {
        fail "$mode $corner: no timed path at the $group in the flat block"
      }
    }
    foreach key [dict keys $summary] {
      set entry [dict get $summary $key]
      if {[dict exists $entry flat]} {
        set figures [format "flat %8.1f  model %8.1f  largest difference %6.2f ps" \
          [dict get $entry flat] [dict get $entry model] [dict get $entry worst]]
      } else {
        set figures "no path"
      }
      set misses [expr {[dict exists $entry misses] ? [dict get $entry misses] : 0}]
      puts [format "timing %-10s %-2s %-20s %3d ports  %s  %s" $mode $corner $key \
        [dict get $entry ports] $figures [expr {$misses ? "$misses out of tolerance" : "within $tolerance ps"}]]
    }
    finish
  }

  default {
    error "unknown CHECK_STEP $step"
  }
}
