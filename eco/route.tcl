source [file join [file dirname [info script]] .. flow backend.tcl]

set eco_dir [file normalize [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)

read_corner_libraries
read_db $eco_build/3_global_route.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

# FILL AND DETAILED ROUTE
# Fill goes back in before detailed routing, as at the route stage. The
# router keeps every wire it finds and routes the nets without one. Nets
# with a pin that it cannot reach (DRT-1231) lose their wires too, and it
# runs again.
filler_placement [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {string cat $cell [vt_tag $vt]}}]]
global_connect
check_supplies
check_placement -verbose -report_file_name [report_file 4_route_check.rpt]

set route_tries 3
set route_minutes {}
for {set try 1} {$try <= $route_tries} {incr try} {
  file delete -force [report_file 4_route_drc.rpt]
  set start [clock seconds]
  set status [catch {
    tee -variable route_log [list detailed_route -output_drc [report_file 4_route_drc.rpt] \
      -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1]
  } message]
  lappend route_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
  if {!$status} break
  set stops [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log]
  if {![llength $stops] || $try == $route_tries} { error $message }
  set nets {}
  foreach line $stops {
    puts "ECO route try $try stopped: $line"
    foreach word [split $line " "] {
      set iterm [$block findITerm [string trimright $word ".,:;"]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  if {![llength $nets]} { error "DRT-1231 on pins not found in the database: $stops" }
  puts "ECO route try $try: [llength $nets] nets lose their wires: $nets"
}
set markers 0
if {[file exists [report_file 4_route_drc.rpt]]} {
  set handle [open [report_file 4_route_drc.rpt]]
  set markers [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}
global_connect
check_supplies
check_antennas -report_file [report_file 4_antenna.rpt]
write_db $eco_build/4_route.odb
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# EXTRACTION
# In a session of its own, as at the route stage: extraction drops the
# router's patches from the database it runs on.
set script $eco_build/extract.tcl
set handle [open $script w]
puts $handle "source [file join $eco_dir .. flow backend.tcl]"
puts $handle "read_db $eco_build/final.odb"
puts $handle "extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules"
puts $handle "write_spef $eco_build/final.spef"
close $handle
exec openroad -no_init -exit -threads $::env(THREADS) $script >& $eco_build/logs/extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/final.spef
}

# REPORT
# Cells added: those of the patch stage that are still there
set added 0
set handle [open $eco_build/added_cells.txt]
foreach name [split [read $handle] \n] {
  if {$name ne "" && [$block findInst $name] ne "NULL"} { incr added }
}
close $handle
write_timing_report 4_route.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file 4_route_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file 4_route_hold_paths.rpt]
set handle [open [report_file 4_route.rpt] a]
puts $handle "cells_added $added"
puts $handle "router_markers $markers"
puts $handle "route_minutes $route_minutes"
close $handle
