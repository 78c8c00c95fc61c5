# Final database, netlist, DEF, parasitics and timing of cdf_emulator
source flow/config.tcl
source flow/timing.tcl
set_thread_count $::env(THREADS)

set out_dir $build_dir/final
file mkdir $out_dir

read_corner_views
set source_stage $::env(FINAL_FROM)
read_db $build_dir/$source_stage/$design.odb
set block [ord::get_db_block]

set report [open $out_dir/final.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# routing result
set drc [open $build_dir/$source_stage/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "detailed route: $violations DRC violations in the router's report, $unrouted nets without wires"

# views
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
# Taps, fill and decaps have no signal pin and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      string cat $mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$design.v

# parasitics
# The kit has one extraction rule set, so both corners read the same SPEF;
# each corner reads it itself, or the fast corner keeps the slow delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef

# timing
set ::clock_tree_built 1
read_flow_constraints

note "timing at SS and FF with OCV derates and uncertainty, propagated clocks, extracted parasitics"
timing_summary $out_dir
note "clock tree at SS (latency from the port, slew at the clock pins)"
clock_summary

# The credit return crosses the block in one cycle, from the flop beside each
# queue to the credit counter in front of the west pins.
foreach lane {0 1} {
  set from [get_cells -quiet u_lane${lane}.credit_return*]
  set to [get_cells -quiet u_lane${lane}.u_intake.credits*]
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "no credit return registers in lane $lane"
  }
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1] 0]
  set start [[sta::sta_to_db_inst $from] getBBox]
  set end [[sta::sta_to_db_inst [lindex $to 0]] getBBox]
  note [format "  credit return, lane %d: setup slack at SS %.1f ps over %.0f um in x" $lane [get_property $path slack] \
    [expr {abs([$start xMin] - [$end xMin]) / 1000.0}]]
}

# area
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  incr cells
}
note [format "cells %d (taps, fill and decaps aside), %.0f um2" $cells $cell_area]
close $report

# picture
save_image -resolution 0.1 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $out_dir/$design.png

# GDS
# The platform's KLayout technology gives the layer map; its LEF paths must
# count from the DEF's folder, or the stream loses its vias with only a warning.
# The kit ships no layout for the fakeram macros, so their cells stay empty.
set klayout_tech $out_dir/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $klayout_tech \
  --lef-files {*}[cell_lefs] --reference-dir $out_dir
set cell_gds [lmap vt $vt_flavors { string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/$design.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$out_dir/$design.gds \
  -rd tech_file=$klayout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
