source flow/backend.tcl

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_list {
  foreach lib [liberty_files $vt $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DESIGN AND SIGN-OFF CONSTRAINTS
# The func mode as sign-off reads it, with this corner alone. Its budgets ask
# at_mean_arrival for the register they count from, and that register is
# what the timing view must count from too. The view's own session has no
# driving cell on the clock ports, which moves the mean and can pick another
# register. It gives the clock ports the transition that the driving cell
# gives them here instead.
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/sva_func.sdc
read_sdc constraints/sva_scan.sdc

set lines {}
foreach clock {clk ring_clk} {
  set picked [array names ::clock_arrival::chosen $clock,*]
  if {[llength $picked] != 1} { error "sva_budgets.sdc picked [llength $picked] registers for $clock" }
  lappend lines "$clock [string range [lindex $picked 0] [string length $clock,] end]"
  set slews [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
    format %.2f [get_property [get_ports $clock] $property]
  }]
  lappend lines "transition $clock $slews"
}
set handle [open $views_dir/reference_[string tolower $corner].txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
