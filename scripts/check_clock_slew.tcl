set sdc_files $::env(CHECK_SDCS)

proc finish {status message} {
  puts "check_clock_slew: $status $message"
  exit [expr {$status eq "FAIL" ? 1 : 0}]
}

# LIMITS IN THE SDCS
set limits {}
foreach file $sdc_files {
  if {![file exists $file]} { finish FAIL "$file does not exist" }
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} { lappend limits "$file:$number" }
  }
  close $handle
}

# Nothing to measure is reported as such, never as a pass.
if {![llength $limits]} {
  finish N/A "no set_max_transition -clock_path in [llength $sdc_files] SDC files, clock-path slew not checked"
}

# SLEW ON THE CLOCK PATHS
source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_flow_rc
  estimate_parasitics -placement
}
puts "limits at [join $limits {, }]"
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
puts $report
if {[string match *VIOLATED* $report]} { finish FAIL "slew violations, see above" }
finish PASS "no slew violation against the SDC and Liberty limits"
