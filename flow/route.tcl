source [file join [file dirname [info script]] backend.tcl]

read_corner_libraries
read_db $build_dir/8_global_route.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]

# FILL
# Fill and decap go in before detailed routing, so that the router sees them.
filler_placement [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {string cat $cell [vt_tag $vt]}}]]
global_connect
check_supplies
check_placement -verbose -report_file_name [report_file 8_route_check.rpt]

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc [report_file 8_route_drc.rpt] -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1
set markers [expr {[file exists [report_file 8_route_drc.rpt]] ? [llength [regexp -all -inline {violation type} [read [set handle [open [report_file 8_route_drc.rpt]]]]]] : 0}]
puts "ROUTE $markers router markers"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file [report_file 8_antenna.rpt]

# WRITE
# The ECO stage reads this database and writes final.odb, final.def and
# final.v, whether it changes anything or not.
global_connect
check_supplies
write_db $build_dir/8_route.odb

# REPORTS
# After the writes, because extraction drops the router's patches.
extract_for_corners $build_dir/8_route.spef
write_timing_report 8_route.rpt
set handle [open [report_file 8_route.rpt] a]
puts $handle "router_markers $markers"
puts $handle "cells [llength [$block getInsts]]"
close $handle
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file 8_route_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file 8_route_hold_paths.rpt]
report_design_area

# Markers left here are for the ECO stage, whose detailed route runs again
# over the whole block, and for sign-off's routing check.
if {$markers > 0} {
  puts "ROUTE $markers router markers left for the ECO stage, see [report_file 8_route_drc.rpt]"
}
