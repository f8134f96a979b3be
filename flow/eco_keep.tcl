source [file join [file dirname [info script]] backend.tcl]

# ROUTED DATABASE KEPT
# Used when the ECO stage is skipped (make ECO=0) or stops: the routed
# database becomes final.* as it stands, with the route stage's parasitics,
# and the report says that no ECO was applied.
read_corner_libraries
read_db $build_dir/8_route.odb
write_db $build_dir/9_eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $build_dir/8_route.spef $build_dir/final.spef

# A report that the ECO stage left is moved aside, and its FAIL line, if
# any, is repeated here.
set failed {}
set report [report_file 9_eco.rpt]
if {[file exists $report]} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines 0] ne "eco_applied 0"} {
    file rename -force $report [report_file 9_eco_not_applied.rpt]
    set failed [lsearch -all -inline -glob $lines {FAIL *}]
  }
}
set handle [open $report w]
puts $handle "eco_applied 0"
puts $handle "reason $::env(ECO_KEEP_REASON)"
foreach line $failed {
  puts $handle "eco_stage $line"
}
close $handle
puts "ECO NOT APPLIED ($::env(ECO_KEEP_REASON)): final.* is the routed database"
