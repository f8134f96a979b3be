source [file join [file dirname [info script]] .. flow backend.tcl]

set eco_dir [file normalize [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source [file join $eco_dir fill.tcl]
source [file join $eco_dir routing.tcl]

# ECO_ROUTE_DB resumes from a routed database of this stage (4_route.odb),
# whose markers are still in its report.
set resume [info exists ::env(ECO_ROUTE_DB)]
read_corner_libraries
read_db [expr {$resume ? $::env(ECO_ROUTE_DB) : "$eco_build/3_global_route.odb"}]
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

# FILL
# The base's fill is back in place from the patch stage. The gaps that the
# new cells left take fill of their own before routing, as at the route stage.
set fill_added [fill_gaps ECO_FILL_]
puts "ECO fill: $fill_added cells in the gaps"
global_connect
check_supplies
check_placement -verbose -report_file_name [report_file 4_route_check.rpt]

# DETAILED ROUTE
lassign [route_eco [report_file 4_route_drc.rpt] $resume] markers route_minutes route_markers
global_connect
check_supplies
check_antennas -report_file [report_file 4_antenna.rpt]
write_db $eco_build/4_route.odb

# EXTRACTION
eco_extract $eco_build/4_route.odb $eco_build/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/4_route.spef
}

# REPORT
# Cells added: those of the patch stage that are still there
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set added 0
set handle [open $eco_build/added_cells.txt]
foreach line [split [read $handle] \n] {
  if {[dict exists $names $line]} { incr added }
}
close $handle
write_timing_report 4_route.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file 4_route_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file 4_route_hold_paths.rpt]
set handle [open [report_file 4_route.rpt] a]
puts $handle "cells_added $added"
puts $handle "fill_added $fill_added"
puts $handle "router_markers $markers"
puts $handle "route_minutes $route_minutes"
puts $handle "route_markers $route_markers"
close $handle
