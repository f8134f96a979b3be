source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build_dir/4_pdn.odb
read_constraints
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# Stop here on anything the SDC leaves untimed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  error "check_setup found unconstrained or unclocked logic"
}

# NETLIST CLEAN-UP
remove_buffers
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_[vt_tag [lindex $vt_list 0]]/H
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_[vt_tag [lindex $vt_list 0]]/L

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $place_setup_margin_ps -max_passes $repair_passes -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 5_place_check.rpt]
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set handle [open [report_file 5_place.rpt] w]
puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $handle "max_fanout_violations [sta::max_fanout_violation_count]"
close $handle
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file 5_place_paths.rpt]
report_design_area
report_cell_usage

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
