source [file join [file dirname [info script]] backend.tcl]

read_corner_libraries
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]

# PARASITICS
# Sign-off's SPEF for each corner when ECO_SPEF_SLOW and ECO_SPEF_FAST name
# them, otherwise our own extraction
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
write_timing_report 9_eco_before.rpt

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} { incr count }
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

if {[violations] == 0} {
  puts "ECO nothing to repair, the routed database stands"
  write_db $build_dir/9_eco.odb
  exit
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# Cells that are unchanged are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins moved or changed lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
filler_placement [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {string cat $cell [vt_tag $vt]}}]]
global_connect
check_supplies
check_placement -verbose -report_file_name [report_file 9_eco_check.rpt]
set_thread_count $::env(THREADS)
detailed_route -output_drc [report_file 9_eco_drc.rpt] -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1
set markers [expr {[file exists [report_file 9_eco_drc.rpt]] ? [llength [regexp -all -inline {violation type} [read [set handle [open [report_file 9_eco_drc.rpt]]]]]] : 0}]

global_connect
check_supplies
write_db $build_dir/9_eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_report 9_eco.rpt
set handle [open [report_file 9_eco.rpt] a]
puts $handle "router_markers $markers"
puts $handle "cells [llength [$block getInsts]]"
close $handle
if {$markers > 0} {
  error "$markers router markers left, see [report_file 9_eco_drc.rpt]"
}
