# Power of a final database by group and by Vt flavor, on sign-off's activity
# Run from the project root: openroad -no_init -exit scripts/power_breakdown.tcl
# with POWER_FINAL (folder of cdf_emulator.odb and .spef), POWER_ACTIVITY and POWER_OUT set.
set design cdf_emulator
set failures {}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER BREAKDOWN FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "POWER BREAKDOWN FAIL: no file $path"
    exit 1
  }
  return $path
}

set final [need POWER_FINAL]
set odb [need_file $final/$design.odb]
set spef [need_file [expr {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" ? $::env(POWER_SPEF) : "$final/$design.spef"}]]
set activity [need_file [need POWER_ACTIVITY]]
set out_dir [need POWER_OUT]
set flow_home [need FLOW_HOME]
file mkdir $out_dir
set_thread_count 1

# typical libraries
# Every flavor the flow may pick is read, so that a cell of any flavor finds its view.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "POWER BREAKDOWN FAIL: [llength $found] typical $group $vt libraries in $lib_dir"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
# The macros' views default to the kit's; POWER_MACRO_LIBS names others.
set macro_libs [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
if {[info exists ::env(POWER_MACRO_LIBS)] && $::env(POWER_MACRO_LIBS) ne ""} {
  set macro_libs $::env(POWER_MACRO_LIBS)
}
foreach lib $macro_libs {
  read_liberty [need_file $lib]
}

read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# drivers and loads
# Only the ports' drivers and loads are taken from the constraints. A defined
# clock would set its own activity on every pin of the clock network, gated
# branches and the macros' outputs included, where the workload's table must count.
set constraints [open [need_file flow/constraints/interface.sdc]]
set port_lines 0
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^(set_driving_cell|set_load) } $line]} {
    eval $line
    incr port_lines
  }
}
close $constraints
if {$port_lines == 0} {
  puts "POWER BREAKDOWN FAIL: no drivers or loads in flow/constraints/interface.sdc"
  exit 1
}

# clock network
# Traced from the clock ports through buffers, inverters and the clock gates' clock pins.
set clock_cells {}
set queue {}
foreach port {core_clk fabric_clk} {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    puts "POWER BREAKDOWN FAIL: no net on the clock port $port"
    exit 1
  }
  lappend queue $net
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set view [$inst liberty_cell]
    if {$view eq "NULL" || [dict exists $clock_cells $name]} continue
    set gate [expr {[string match ICG* [get_property $inst ref_name]] && [get_property $pin lib_pin_name] eq "CLK"}]
    if {!$gate && ![$view is_buffer] && ![$view is_inverter]} continue
    dict set clock_cells $name [expr {$gate ? "clock_gate" : "clock_buffer"}]
    foreach out [get_pins -quiet -of_objects $inst] {
      if {[get_property $out direction] eq "output" && [$out net] ne "NULL"} {
        lappend queue [get_nets -of_objects $out]
      }
    }
  }
}
if {[dict size $clock_cells] == 0} {
  puts "POWER BREAKDOWN FAIL: no clock network traced from core_clk and fabric_clk"
  exit 1
}

set masters_block {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend masters_block [$master getName]
    }
  }
}

# groups
proc group_of {inst cell} {
  global masters_block clock_cells
  if {$cell in $masters_block} {
    return macro
  }
  set name [get_full_name $inst]
  if {[dict exists $clock_cells $name]} {
    return [dict get $clock_cells $name]
  }
  set outputs 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  if {$outputs == 0} {
    return physical
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
    return register
  }
  if {[string match hold* [get_full_name $inst]]} {
    return hold_buffer
  }
  set view [$inst liberty_cell]
  if {[$view is_buffer] || [$view is_inverter]} {
    return repeater
  }
  return logic
}

# Sign-off writes its activity as a table of transition density and duty for
# every pin and port of the final netlist, and sets it at the end.
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set count {}
set power {}
set pins 0
set unannotated 0
set unviewed {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unviewed $cell
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
  set group [group_of $inst $cell]
  if {$group eq "macro"} {
    set flavor macro
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
    lappend failures "cell $cell of [get_full_name $inst] has no Vt flavor in its name"
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  foreach key [list "group $group" "flavor $flavor" "master $cell"] {
    dict incr count $key
    foreach part {internal switching leakage total} {
      set sum [expr {[dict exists $power $key $part] ? [dict get $power $key $part] : 0.0}]
      dict set power $key $part [expr {$sum + [set $part]}]
    }
  }
}
if {[llength $unviewed]} {
  foreach cell [lsort -unique $unviewed] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    lappend failures "cell $cell has no Liberty view, so its power is unknown"
  }
}
if {$unannotated} {
  lappend failures "$unannotated of $pins pins have no activity from $activity"
}

# The specification assumes each macro draws a fixed power when accessed every
# cycle, and sign-off adds that figure to each instance on top of its Liberty power.
set assumed {}
if {[info exists ::env(POWER_MACRO_MW)]} {
  foreach entry $::env(POWER_MACRO_MW) {
    lassign [split $entry =] master milliwatts
    dict set assumed $master $milliwatts
  }
}

proc mw {watts} {
  return [format %.2f [expr {1e3 * $watts}]]
}

proc part {key name} {
  global power
  return [expr {[dict exists $power $key $name] ? [dict get $power $key $name] : 0.0}]
}

set groups {
  clock_buffer "clock network, buffers and inverters"
  clock_gate   "clock network, clock gates"
  register     "registers"
  logic        "combinational logic"
  repeater     "combinational, repair buffers and inverters"
  hold_buffer  "combinational, hold buffers"
  physical     "other cells without outputs"
  macro        "macros, Liberty"
}
set rows {}
set total 0.0
foreach {group label} $groups {
  set key "group $group"
  set instances [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
  if {$instances == 0 && $group eq "physical"} continue
  lappend rows [list $group $label $instances [part $key internal] [part $key switching] [part $key leakage] [part $key total]]
  set total [expr {$total + [part $key total]}]
}
set macro_count 0
set assumed_total 0.0
foreach master $macro_masters {
  set key "master $master"
  if {![dict exists $count $key]} continue
  incr macro_count [dict get $count $key]
  if {![dict exists $assumed $master]} {
    lappend failures "no assumed power given for $master"
    continue
  }
  set assumed_total [expr {$assumed_total + 1e-3 * [dict get $assumed $master] * [dict get $count $key]}]
}
lappend rows [list macro_assumed "macros, the specification's access power" $macro_count 0.0 0.0 0.0 $assumed_total]
set total [expr {$total + $assumed_total}]

# Every row is rounded to 0.01 mW on its own, so the rows may miss the
# rounded total by half a step for each row.
set rounded 0.0
foreach row $rows {
  set rounded [expr {$rounded + [mw [lindex $row 6]]}]
}
set tolerance [expr {0.005 * [llength $rows]}]
if {abs($rounded - [mw $total]) > $tolerance + 1e-9} {
  lappend failures "rows add up to [format %.2f $rounded] mW, total [mw $total] mW"
}
if {[info exists ::env(POWER_REFERENCE_MW)] && $::env(POWER_REFERENCE_MW) ne ""} {
  set reference $::env(POWER_REFERENCE_MW)
  set difference [expr {1e3 * $total - $reference}]
  if {abs($difference) > 0.005 * $reference} {
    lappend failures [format "total %.2f mW differs from the reference %.2f mW by more than 0.5%%" [expr {1e3 * $total}] $reference]
  }
}

# tables
set tsv [open $out_dir/breakdown.tsv w]
puts $tsv "table\tkey\tlabel\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach row $rows {
  lassign $row group label instances internal switching leakage watts
  puts $tsv [join [list group $group $label $instances [mw $internal] [mw $switching] [mw $leakage] [mw $watts]] \t]
}
foreach flavor {R L SL macro} label {RVT LVT SLVT macros} {
  set key "flavor $flavor"
  set instances [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
  puts $tsv [join [list flavor $flavor $label $instances [mw [part $key internal]] [mw [part $key switching]] [mw [part $key leakage]] [mw [part $key total]]] \t]
}
foreach master $macro_masters {
  set key "master $master"
  if {![dict exists $count $key]} continue
  set instances [dict get $count $key]
  set each [expr {1.0 / $instances}]
  puts $tsv [join [list macro $master [dict get $assumed $master] $instances [mw [expr {$each * [part $key internal]}]] \
    [mw [expr {$each * [part $key switching]}]] [mw [expr {$each * [part $key leakage]}]] [mw [expr {$each * [part $key total]}]]] \t]
}
set internal_all 0.0
set switching_all 0.0
set leakage_all 0.0
foreach row $rows {
  set internal_all [expr {$internal_all + [lindex $row 3]}]
  set switching_all [expr {$switching_all + [lindex $row 4]}]
  set leakage_all [expr {$leakage_all + [lindex $row 5]}]
}
set viewed [expr {[llength [sta::network_leaf_instances]] - [llength $unviewed]}]
puts $tsv [join [list total all "total" $viewed [mw $internal_all] [mw $switching_all] [mw $leakage_all] [mw $total]] \t]
puts $tsv [join [list input odb $odb "" "" "" "" ""] \t]
puts $tsv [join [list input spef $spef "" "" "" "" ""] \t]
puts $tsv [join [list input activity $activity "" "" "" "" ""] \t]
puts $tsv [join [list input pins "pins with the workload's activity, of $pins" [expr {$pins - $unannotated}] "" "" "" ""] \t]
close $tsv

set text [open $out_dir/breakdown.txt w]
set line [format "%-46s %9s %9s %9s %9s %9s %7s" group instances internal switching leakage total share]
puts $line
puts $text $line
foreach row $rows {
  lassign $row group label instances internal switching leakage watts
  set line [format "%-46s %9d %9s %9s %9s %9s %6.1f%%" $label $instances [mw $internal] [mw $switching] [mw $leakage] [mw $watts] [expr {100 * $watts / $total}]]
  puts $line
  puts $text $line
}
set line [format "%-46s %9s %9s %9s %9s %9s" total "" [mw $internal_all] [mw $switching_all] [mw $leakage_all] [mw $total]]
puts $line
puts $text $line

set cells 0
foreach flavor {R L SL} {
  incr cells [expr {[dict exists $count "flavor $flavor"] ? [dict get $count "flavor $flavor"] : 0}]
}
set line [format "\n%-46s %9s %9s %9s %9s %7s" flavor cells "of cells" leakage total share]
puts $line
puts $text $line
foreach flavor {R L SL macro} label {RVT LVT SLVT macros} {
  set key "flavor $flavor"
  set instances [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
  set of_cells [expr {$flavor eq "macro" ? "" : [format %.1f%% [expr {100.0 * $instances / $cells}]]}]
  set line [format "%-46s %9d %9s %9s %9s %6.1f%%" $label $instances $of_cells [mw [part $key leakage]] [mw [part $key total]] \
    [expr {100 * [part $key total] / $total}]]
  puts $line
  puts $text $line
}
set line [format "leakage %s mW, %.1f%% of the total; %d taps, fill and decaps have no Liberty view and no power" \
  [mw $leakage_all] [expr {100 * $leakage_all / $total}] [llength $unviewed]]
puts $line
puts $text $line
puts $text "mW at the typical corner; rows are rounded to 0.01 mW each and add up to the total within [format %.3f $tolerance] mW"
foreach failure $failures {
  puts "FAIL $failure"
  puts $text "FAIL $failure"
}
close $text

if {[llength $failures]} {
  puts "POWER BREAKDOWN FAIL ([llength $failures])"
  exit 1
}
puts "POWER BREAKDOWN PASS"
