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
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]

# GLOBAL ROUTE
# Overflow stops the stage here, before any detailed routing.
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $route_layer_adjustment
global_route -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file [report_file 8_congestion.rpt]

estimate_parasitics -global_routing
write_timing_report 8_global_route.rpt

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

