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
set handle [open [report_file 9_eco.rpt] w]
puts $handle "eco_applied 0"
puts $handle "reason $::env(ECO_KEEP_REASON)"
close $handle
puts "ECO NOT APPLIED ($::env(ECO_KEEP_REASON)): final.* is the routed database"
