source [file join [file dirname [info script]] backend.tcl]

read_corner_libraries
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use
free_hold_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]

# GLOBAL ROUTE
# Overflow stops the stage here, before any detailed routing.
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $route_layer_adjustment
global_route -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file [report_file 8_congestion.rpt]

estimate_parasitics -global_routing
write_timing_report 8_global_route.rpt
report_checks -path_delay max -path_group clk -group_path_count 3 -format full_clock_expanded \
  > [report_file 8_global_route_setup_paths.rpt]
report_checks -path_delay max -path_group clk -group_path_count 200 -format end \
  > [report_file 8_global_route_setup_ends.rpt]

# MEMORY CLOCK LEAD
# Each memory's clock lead on the registers that launch its inputs, set by
# the tree stage on placement estimates, is reported again on the global
# route. Delay buffers added or bypassed here by hand left the timer's
# parasitics out of step (EST-0104), and insert_buffer stopped in the
# legalizer (SIGFPE), so the correction stays with the ECO stage, on
# extracted parasitics.
proc launch_mean {macro} {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
  set times {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set handle [open [report_file 8_global_route_memory_leads.rpt] w]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set lead [expr {[launch_mean $name] - [get_property [get_pins $name/clk] arrival_max_rise]}]
  puts $handle [format "%-52s %8.1f" $name $lead]
}
close $handle

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 8_congestion_repair.rpt]
estimate_parasitics -global_routing
write_timing_report 8_global_route_repaired.rpt

# The guides are kept in the database for detailed routing.
write_db $build_dir/8_global_route.odb

