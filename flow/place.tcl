# Scan flop swap, placement and setup repair of cdf_emulator
source flow/config.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/place
file mkdir $out_dir

foreach lef [cell_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Each plain flop becomes the kit's scan flop of its size and flavor. The
# scan input takes the flop's own output until the chains are stitched, which
# loads it as a chain will; the enable goes to scan_enable. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay.
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict for {plain scan} $scan_swap {
    if {![regexp "^${plain}_ASAP7_75t_(\\w+)$" $master -> suffix]} continue
    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster ${scan}_ASAP7_75t_$suffix] $name]
    $inst setOrigin {*}$origin
    $inst setOrient $orient
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SI] connect [dict get $nets QN]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
}
check_supplies
puts "scan flops: $swapped swapped"

# constraints
# A name in the SDC that matches nothing is only a warning to the timer: catch it here.
utl::teeStringBegin
read_sdc flow/constraints/func.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no .* matched} $line]} {
    error "constraint matches nothing: $line"
  }
}

# The flow leaves scan_enable free, so that repair builds its tree and hold
# repair sees the shift paths. It settles between shift and capture, so half
# a shift cycle bounds it here; sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_enable]
set_input_delay 0 -clock core_clk [get_ports scan_enable]
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]

# Clock nets are estimated on M5, not on the platform's average, which is
# nearer M2's resistance.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The platform bars scan flops from synthesis only; placement may resize them.
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells SDFH*]

# placement regions
# Each lane's intake, credit counter and ready register stand in the west gap
# in front of the lane's west pins, and its queue head in front of its east
# pins, so that the port wires stay inside the block's edge rows. The placer
# left to itself put the intakes 180 um from their pins, beside the read logic.
proc flops_matching {patterns} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

proc pin_span {pattern} {
  set low 1e12
  set high -1e12
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  return [list $low $high]
}

# Each flop is set in the row in front of its own pin where it drives a port
# (the queue head), else spread over the box's rows in name order, and held
# there through global placement; legalization and repair may then move it
# by a few sites. Exclusive fences made the placer diverge (GPL-0304) on
# boxes this small, and inclusive regions were ignored.
proc place_region {name side box insts} {
  global held
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_origin [[$block getCoreArea] yMin]
  lassign $box x_low y_low x_high y_high
  set first [expr {int(ceil(double($y_low - $row_origin) / $row_height))}]
  set last [expr {int(floor(double($y_high - $row_origin) / $row_height)) - 1}]
  set rows [expr {$last - $first + 1}]
  set east [expr {$side eq "east"}]
  set cursor {}
  for {set row $first} {$row <= $last} {incr row} {
    dict set cursor $row [expr {$east ? $x_high : $x_low}]
  }
  set named [lmap inst $insts { list [$inst getName] $inst }]
  set index 0
  foreach pair [lsort -dictionary -index 0 $named] {
    lassign $pair inst_name inst
    regsub {\$.*} [string map {\\ {}} $inst_name] {} port
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      set pin_box [$bterm getBBox]
      set want [expr {int((([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_origin) / $row_height)}]
    } else {
      set want [expr {$first + $index * $rows / [llength $insts]}]
    }
    set want [expr {min($last, max($first, $want))}]
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set step 0} {$step < $rows && !$placed} {incr step} {
      foreach row [list [expr {$want - $step}] [expr {$want + $step}]] {
        if {$placed || ![dict exists $cursor $row]} continue
        set x [dict get $cursor $row]
        if {$east && $x - $width >= $x_low} {
          set x [expr {$x - $width}]
          dict set cursor $row $x
        } elseif {!$east && $x + $width <= $x_high} {
          dict set cursor $row [expr {$x + $width}]
        } else {
          continue
        }
        $inst setLocation $x [expr {$row_origin + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        set placed 1
      }
    }
    if {!$placed} {
      error "region $name: no room for [$inst getName] in $box"
    }
    incr index
  }
  puts "region $name: [llength $insts] flops held in $box"
}

set held {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_east [$core xMin]
set row_west [$core xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $saved_large_master} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  } elseif {$master eq "fakeregfile_128x64"} {
    set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set west_low [expr {$column_east + $halo}]
set west_high [expr {min($row_west - $halo, $west_low + round($port_region_depth * $dbu))}]
set east_high [$core xMax]
set east_low [expr {$east_high - round($port_region_depth * $dbu)}]
set margin [expr {round($port_region_margin * $dbu)}]
# A region keeps to its lane's half of the core.
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
proc lane_span {lane pattern} {
  global margin core centre
  lassign [pin_span $pattern] low high
  set half_low [expr {$lane == 0 ? $centre : [$core yMin]}]
  set half_high [expr {$lane == 0 ? [$core yMax] : $centre}]
  return [list [expr {max($half_low, $low - $margin)}] [expr {min($half_high, $high + $margin)}]]
}
foreach lane {0 1} {
  lassign [lane_span $lane sym${lane}_*] low high
  place_region intake_$lane west [list $west_low $low $west_high $high] \
    [flops_matching [list u_lane${lane}.intake_word* u_lane${lane}.event_accepted* u_lane${lane}.u_intake.*]]
  lassign [lane_span $lane cost${lane}_*] low high
  place_region queue_head_$lane east [list $east_low $low $east_high $high] \
    [flops_matching [list cost${lane}_data* u_lane${lane}.u_queue.head_valid*]]
}

# host path in the west gap
# The host's 256-bit table word passes three registers: the slave's staging
# bank (fabric_clk), the bridge's holding bank and the copy datapath's host
# word (core_clk). Its ends are the slave (read-back of the staging bank) and
# the copy datapath's data register, both in the west gap. Left to itself the
# placer set all 768 flops between the lane rows at x 111 to 160 um, where the
# second pass's detailed route left most of its violations, while the west
# gap above and below the band held almost no cells. Each bit's three flops
# stand side by side in one row of the gap, east of the intake boxes, the low
# half of the word below the band and the high half above it, and are held
# through global placement like the port registers.
proc place_bit_rows {name box bits} {
  global held
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_origin [[$block getCoreArea] yMin]
  set x_origin [[$block getCoreArea] xMin]
  lassign $box x_low y_low x_high y_high
  set first [expr {int(ceil(double($y_low - $row_origin) / $row_height))}]
  set last [expr {int(floor(double($y_high - $row_origin) / $row_height)) - 1}]
  set rows [expr {$last - $first + 1}]
  set count [llength $bits]
  if {$count > 2 * $rows} {
    error "region $name: $count bits for $rows rows"
  }
  # Bits in turn start at a third and at two thirds of the box, so that their
  # gates spread over its width instead of one strip; where there are more
  # bits than rows, two neighbours share a row in different thirds.
  set index 0
  foreach bit $bits {
    set row [expr {$first + $index * $rows / $count}]
    set x [expr {$x_low + ($index % 3) * ($x_high - $x_low) / 3}]
    set x [expr {$x_origin + (($x - $x_origin) / $site_width) * $site_width}]
    foreach inst $bit {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x_high} {
        error "region $name: no room for [$inst getName] in $box"
      }
      $inst setLocation $x [expr {$row_origin + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend held $inst
      set x [expr {$x + $width}]
    }
    incr index
  }
  puts "region $name: $count bits held in $box"
}

set host_flops {}
foreach inst [flops_matching {f_staging* c_staging* u_copy.host_data*}] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(f_staging|c_staging|u_copy\.host_data)\[(\d+)\]} $name -> bank index]} {
    dict lappend host_flops $index $inst
  }
}
set north_low [$core yMax]
set south_high [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] > $centre} {
    set north_low [expr {min($north_low, [$box yMin])}]
  } else {
    set south_high [expr {max($south_high, [$box yMax])}]
  }
}
set host_low {}
set host_high {}
for {set index 0} {$index < 256} {incr index} {
  if {![dict exists $host_flops $index] || [llength [dict get $host_flops $index]] != 3} {
    error "host path bit $index: not three flops"
  }
  if {$index < 128} {
    lappend host_low [dict get $host_flops $index]
  } else {
    lappend host_high [dict get $host_flops $index]
  }
}
set host_west [expr {$west_high + $halo}]
set host_east [expr {$row_west - $halo}]
place_bit_rows host_low [list $host_west [expr {[$core yMin] + $halo}] $host_east [expr {$south_high - $halo}]] $host_low
place_bit_rows host_high [list $host_west [expr {$north_low + $halo}] $host_east [expr {[$core yMax] - $halo}]] $host_high

# placement
set start [clock seconds]
proc elapsed {step} {
  global start
  puts [format "%s done at %d s" $step [expr {[clock seconds] - $start}]]
}
# One timing-driven reweighting, late in the spreading: an early one rebuffers
# the whole netlist on a crude placement and took most of the run.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_reweight_overflow -density $place_density
elapsed global_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# port buffers
# Every data port meets one buffer beside its pin, so that the neighbours see
# one known load and the wire inside is driven by a cell of the block.
buffer_ports -inputs -outputs
elapsed buffer_ports

# west port buffers
# The saved store covers the west edge, so the legalizer put each west port's
# buffer in whichever gap of the store lay nearest its pin, and the port wire
# then ran along the edge and through the store's channel. Each buffer stands
# instead in the store's gap between its small and large macros, in its own
# pin's row, so that the wire crosses the store straight on M6.
set gap_west [$core xMin]
set gap_east [$core xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $saved_small_master} {
    set gap_west [expr {max($gap_west, [[$inst getBBox] xMax] + $halo)}]
  } elseif {$master eq $saved_large_master} {
    set gap_east [expr {min($gap_east, [[$inst getBBox] xMin] - $halo)}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [$core yMin]
set cursor {}
set moved 0
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match sym* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set buffers {}
  foreach iterm [$net getITerms] {
    lappend buffers [$iterm getInst]
  }
  if {[llength $buffers] != 1} {
    error "west port [$bterm getName]: [llength $buffers] cells on its net, one buffer expected"
  }
  set buffer [lindex $buffers 0]
  set pin_box [$bterm getBBox]
  set row [expr {int((([$pin_box yMin] + [$pin_box yMax]) / 2 - $row_origin) / $row_height)}]
  set x [expr {[dict exists $cursor $row] ? [dict get $cursor $row] : $gap_west}]
  set width [[$buffer getMaster] getWidth]
  if {$x + $width > $gap_east} {
    error "west port [$bterm getName]: no room in row $row of the store's gap"
  }
  $buffer setLocation $x [expr {$row_origin + $row * $row_height}]
  dict set cursor $row [expr {$x + $width}]
  incr moved
}
puts "west port buffers: $moved set in the saved store's gap, x [expr {$gap_west / 1000.0}] to [expr {$gap_east / 1000.0}] um"

# Fanout bound for this repair only; the sign-off SDC sets none. A net
# whose loads sit packed together passes the slew limit on estimated and
# global-route wires but not routed: the load mask of the context copy's
# data registers, one BUFx10 on 191 loads in a 6 x 15 um patch, reached
# 486 ps at its far loads after detailed routing (driver edge 124 ps, so
# the wire made it), while every net of up to 99 loads stayed within 320.
set_max_fanout 100 [current_design]
estimate_parasitics -placement
repair_design
elapsed repair_design
repair_timing -setup
elapsed repair_timing
detailed_placement
# No optimize_mirroring: from one input it flips a different set of cells
# from run to run (15,595 and 15,594 of the same clock tree stage input), so
# the layout would not repeat; its gain was about 1% of wire length.
check_placement -verbose
elapsed detailed_placement
check_supplies
write_db $out_dir/$design.odb

# reports
estimate_parasitics -placement
set report [open $out_dir/place.txt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Endpoints left without a check, or clocks and inputs without a definition, stop the flow.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  error "check_setup:\n$setup_log"
}
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set delay_log [utl::teeStringEnd]
foreach line [split $delay_log "\n"] {
  set port [string trim $line]
  if {$port eq "" || [string match Warning* $port]} continue
  set known 0
  foreach pattern $undelayed_inputs {
    if {[string match $pattern $port]} {
      set known 1
    }
  }
  if {!$known} {
    error "port $port has no delay"
  }
}

note "timing at SS with OCV derates and uncertainty, estimated placement parasitics"
# A path end lives only until the next search, so each is read at once.
foreach clock {core_clk fabric_clk} {
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] 0] slack]
  note [format "  %-10s setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %6d  hold WNS %8.1f ps" \
    $clock $slack $total $failing $hold]
  note "    worst from $from to $to"
}
set bounded [find_timing_paths -path_group [list {path delay}] -path_delay max -group_path_count 1]
if {[llength $bounded]} {
  note [format "  crossings, resets and scan enable, worst slack against their bound %8.1f ps" [get_property [lindex $bounded 0] slack]]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
set electrical [open $out_dir/electrical.txt]
set violations [regexp -all -line {(VIOLATED)} [read $electrical]]
close $electrical
note "slew, capacitance and fanout violations: $violations"

set cell_area 0.0
set macro_area 0.0
set counts {}
set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr total_cells
  foreach vt $vt_flavors {
    if {[string match *_ASAP7_75t_[dict get $vt_suffix $vt] [$master getName]]} {
      dict incr counts $vt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
note [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
note "cells $total_cells (taps aside)"
foreach vt $vt_flavors {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  note [format "  %-5s %6d  %.1f%%" $vt $count [expr {100.0 * $count / $total_cells}]]
}
close $report

write_def $out_dir/$design.def

# picture
exec $::env(PYTHON_EXE) flow/layout_image.py $out_dir/$design.def $out_dir/$design.png 1200 420 {*}[cell_lefs]
