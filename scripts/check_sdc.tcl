source flow/common.tcl

read_libraries
read_db $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]

# A register behind an ICG that case analysis holds gets no clock edge in
# OpenSTA. With SE at 1 (shift) sign-off still times it, and with ENA and SE
# at 0 the clock is stopped in that mode on purpose. Endpoints untimed only for
# either reason are counted, not failed. The result is open, closed or empty.
proc held_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { return "" }
  set gate [[$driver getInst] getName]
  set test_enable [sta::pin_sim_logic_value [sta::find_pin $gate/SE]]
  set enable [sta::pin_sim_logic_value [sta::find_pin $gate/ENA]]
  if {$test_enable eq "1"} { return open }
  if {$test_enable eq "0" && $enable eq "0"} { return closed }
  return ""
}

# The database keeps bus brackets escaped in instance names
proc db_inst {name} {
  global block
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

proc behind_held_gate {name} {
  set inst [db_inst [file dirname $name]]
  if {$inst ne "NULL"} {
    set held [held_gate $inst]
    if {$held ne ""} { return $held }
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} { set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {[llength $endpoint] != 1} { return "" }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $starts]} { return "" }
  set kinds {}
  foreach start $starts {
    set start_inst [db_inst [file dirname [get_full_name $start]]]
    if {$start_inst eq "NULL"} { return "" }
    set held [held_gate $start_inst]
    if {$held eq ""} { return "" }
    dict set kinds $held 1
  }
  return [lindex [dict keys $kinds] 0]
}

set failed 0
set excused [dict create open 0 closed 0]
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  if {[string match "*unconstrained endpoints*" $message]} {
    set others {}
    foreach object $objects {
      set held [behind_held_gate $object]
      if {$held ne ""} {
        dict incr excused $held
      } else {
        lappend others $object
      }
    }
    if {[llength $others]} {
      puts "[llength $others] unconstrained endpoints, first: [lrange $others 0 9]"
      set failed 1
    }
  } else {
    puts $message
    foreach object $objects { puts "  $object" }
    set failed 1
  }
}
if {[dict get $excused open]} {
  puts "NOTE [dict get $excused open] endpoints behind a clock gate held open by case analysis, untimed by OpenSTA"
}
if {[dict get $excused closed]} {
  puts "NOTE [dict get $excused closed] endpoints behind a clock gate held shut in this mode"
}
if {$failed} {
  puts "check_sdc: $::env(CHECK_SDC) leaves logic unconstrained or unclocked"
  exit 1
}
puts "check_sdc: $::env(CHECK_SDC) read cleanly"
