source [file join [file dirname [info script]] .. flow common.tcl]

set slack_limit_ps 45.0
set design_file $::env(CHECK_DESIGN)
set sdc_file $::env(CHECK_SDC)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc stop {message} {
  puts "FAIL $message"
  puts "check_sram_paths: FAIL"
  exit 1
}

foreach file [list $design_file $sdc_file {*}$spef_file] {
  if {![file exists $file]} { stop "$file does not exist" }
}

# SLOW CORNER
source $platform_dir/liberty_suppressions.tcl
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow
foreach vt $vt_list {
  foreach lib [liberty_files $vt SS] {
    read_liberty -corner slow $lib
  }
}
foreach lib $macro_libs {
  read_liberty -corner slow $lib
}
read_db $design_file
read_sdc $sdc_file

# PARASITICS
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  set parasitics "extracted ($spef_file)"

  # A SPEF written for another netlist leaves most drivers bare, and the
  # slack is then optimistic. A driver whose net has no load needs no
  # parasitics (the routed block has about 1,200: unused outputs), so only
  # bare drivers of loaded nets count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { stop "unread parasitic annotation report" }
  set loaded_bare 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    # the next section (partially annotated drivers) ends the list
    if {[string match "Found *" $name]} break
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { stop "unparsed line of the annotation report: $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      incr loaded_bare
    }
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "$bare drivers without parasitics, $loaded_bare of them on nets with loads, in $nets nets"
  if {$loaded_bare > 0.01 * $nets} {
    stop "$spef_file leaves $loaded_bare drivers of loaded nets without parasitics, over 1% of $nets nets"
  }
} else {
  set_flow_rc
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# A clock port that drives buffers has a tree, which is then propagated.
set block [ord::get_db_block]
set tree 0
foreach clock_port {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[regexp {^(BUF|CLKBUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree 1 }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal"
}
puts "design $design_file, SDC $sdc_file, slow corner, $parasitics, $clocks clocks"

# PATHS
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The BIST compare and command registers sit in u_bist and are not
# functional, so read paths end and write paths start outside it.
set functional {}
foreach register [all_registers -cells] {
  if {![string match u_bist.* [get_full_name $register]]} { lappend functional $register }
}
if {![llength $functional]} { stop "no functional registers found" }

set macros [lsort -index 1 -integer [lsort -index 0 [flow_macros]]]
if {[llength $macros] != 18} { fail "[llength $macros] macros, not 18" }
puts [format "%-40s %10s %10s  %s" macro "read ps" "write ps" "worst read endpoint / worst write startpoint"]
set worst_read ""
set worst_write ""
foreach entry $macros {
  lassign $entry group index inst
  set cell [get_cells [$inst getName]]
  set read [worst_path -from $cell -to $functional]
  set write [worst_path -from $functional -to $cell]
  set label "$group $index ([[$inst getMaster] getName])"
  if {$read eq "" || $write eq ""} {
    fail "$label has no constrained [expr {$read eq "" ? "read" : "write"}] path"
    continue
  }
  lassign $read read_slack read_start read_end
  lassign $write write_slack write_start write_end
  puts [format "%-40s %10.1f %10.1f  %s / %s" $label $read_slack $write_slack $read_end $write_start]
  if {$read_slack < $slack_limit_ps} { fail [format "%s read slack %.1f ps to %s" $label $read_slack $read_end] }
  if {$write_slack < $slack_limit_ps} { fail [format "%s write slack %.1f ps from %s to %s" $label $write_slack $write_start $write_end] }
  if {$worst_read eq "" || $read_slack < $worst_read} { set worst_read $read_slack }
  if {$worst_write eq "" || $write_slack < $worst_write} { set worst_write $write_slack }
}

if {$failures || $worst_read eq ""} {
  puts "check_sram_paths: FAIL ($failures failures, limit $slack_limit_ps ps)"
  exit 1
}
puts [format "check_sram_paths: PASS worst read slack %.1f ps, worst write slack %.1f ps, limit %.0f ps" $worst_read $worst_write $slack_limit_ps]
