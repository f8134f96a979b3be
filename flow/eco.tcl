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
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Sign-off's SPEF for each corner when ECO_SPEF_SLOW and ECO_SPEF_FAST name
# them, otherwise our own extraction
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_for_corners $build_dir/9_eco_before.spef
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

# PORT REGISTER SKEW
# Sign-off holds the flops on port paths within 5% of the period of their
# mean latency at every corner. The tree is balanced on placement estimates,
# which put the fabric output flops about 80 ps closer to the input flops
# than extraction did on the first routed run. Here, on extracted
# parasitics, the flops that come early on the mean get delay buffers at
# their clock pins, one a round for each leaf net, until all lie within
# port_skew_window_pct of the period of the mean. Latency is that of the
# port budgets (/opt/signoff/sdc.tcl, sourced by the SDC): midway between
# early and late, at the slow corner. The flops at the ends of the scan
# chains count, since scan_in and scan_out have budgets on clk too.
proc port_registers {} {
  set regs {}
  set inputs [get_ports {in_valid in_eol in_eot in_data[*] out_ready scan_in[*]}]
  set outputs [get_ports {in_ready out_valid out_eol out_eot out_data[*] bist_done bist_fail scan_out[*]}]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[regexp {^(.*)/(D|SI)$} [get_full_name $pin] -> reg]} { dict set regs $reg 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> reg]} { dict set regs $reg 1 }
  }
  return [dict keys $regs]
}

proc port_arrivals {regs} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set wanted {}
  foreach reg $regs {
    dict set wanted $reg/CLK 1
  }
  set arrivals {}
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {![dict exists $wanted $name]} continue
    dict set arrivals [string range $name 0 end-4] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

set port_delays 0
if {[catch {
  set regs [port_registers]
  set window [expr {$port_skew_window_pct / 100.0 * $clock_period_ps}]
  for {set round 0} {$round < $port_skew_rounds} {incr round} {
    set arrivals [port_arrivals $regs]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "ECO port flops round %d: %d of %d flops timed, %.1f to %.1f ps, mean %.1f" $round \
      [dict size $arrivals] [llength $regs] $low $high $mean]
    if {$high - $mean <= $window && $mean - $low <= $window} break
    set groups {}
    dict for {reg time} $arrivals {
      if {$time >= $mean - $window} continue
      set inst [sta::sta_to_db_inst [get_cells $reg]]
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $reg
    }
    if {![dict size $groups]} break
    dict for {net group} $groups {
      set xs {}
      set ys {}
      foreach reg $group {
        set box [[sta::sta_to_db_inst [get_cells $reg]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      insert_buffer -buffer_cell $branch_delay_buffer -load_pins [pins_of [lmap reg $group {string cat $reg /CLK}]] \
        -location [list $x $y] -buffer_name port_delay_[incr port_delays]
    }
  }
} message]} {
  puts "ECO port flop balance stopped: $message"
}
puts "ECO port flop delay buffers: $port_delays"

set markers_before [expr {[file exists [report_file 8_route_drc.rpt]] ? [llength [regexp -all -inline {violation type} [read [set handle [open [report_file 8_route_drc.rpt]]]]]] : 0}]
# The slow corner's parasitics go to final.spef for the SRAM path check.
proc write_final {} {
  global build_dir
  write_db $build_dir/9_eco.odb
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
}

if {[violations] == 0 && $markers_before == 0 && $port_delays == 0} {
  puts "ECO nothing to repair, the routed database stands"
  write_final
  if {![info exists ::env(ECO_SPEF_SLOW)]} {
    file copy -force $build_dir/9_eco_before.spef $build_dir/final.spef
  }
  exit
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
# Sign-off's extraction read slews up to 20% above this extraction's on the
# first routed run (48 pins over 320 ps at SS where this saw none).
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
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
puts "ECO $markers router markers"

global_connect
check_supplies
write_final

extract_for_corners $build_dir/final.spef
write_timing_report 9_eco.rpt
set handle [open [report_file 9_eco.rpt] a]
puts $handle "router_markers $markers"
puts $handle "cells [llength [$block getInsts]]"
close $handle
# Markers left are sign-off's routing check to report.
if {$markers > 0} {
  puts "ECO $markers router markers left, see [report_file 9_eco_drc.rpt]"
}
