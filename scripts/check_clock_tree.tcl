set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc stop {message} {
  puts "FAIL $message"
  puts "check_clock_tree: FAIL"
  exit 1
}

# INPUTS
if {[catch {source [file join [file dirname [info script]] .. flow backend.tcl]} message]} {
  stop "flow/backend.tcl not read: $message"
}
foreach name {CHECK_DESIGN CHECK_SDC CHECK_SPEF CHECK_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set design_file $::env(CHECK_DESIGN)
set sdc_files $::env(CHECK_SDC)
set spef_file $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} { stop "corner $corner is neither SS nor FF" }
foreach file [list $design_file {*}$sdc_files $spef_file] {
  if {![file exists $file]} { stop "$file does not exist" }
}

# TARGETS
set suffix [string tolower $corner]
set targets [dict create \
  insertion tree_insertion_${suffix}_ps skew tree_skew_${suffix}_ps \
  lead macro_clock_lead_ps tolerance macro_lead_tolerance_ps]
dict for {key variable} $targets {
  if {![info exists $variable] || ![string is double -strict [set $variable]]} {
    stop "no number in $variable of flow/backend.tcl"
  }
  set target_$key [set $variable]
}

# LIBRARIES AND DESIGN
# One corner a session. The memories have a typical view only, which stands in at both corners.
set reading {
  source $platform_dir/liberty_suppressions.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach vt $vt_list {
    foreach lib [liberty_files $vt $corner] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $design_file
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  read_spef $spef_file
}
if {[catch $reading message]} { stop "inputs not read: $message" }

# PARASITICS
# Only bare drivers of loaded nets count. The routed block has about 1,200
# drivers of unused outputs, which need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { stop "unread parasitic annotation report" }
set loaded_bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "Found *" $name]} break
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { stop "unparsed line of the annotation report: $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    incr loaded_bare
  }
}
set block [ord::get_db_block]
set nets [llength [$block getNets]]
puts "$bare drivers without parasitics, $loaded_bare of them on nets with loads, in $nets nets"
if {$loaded_bare > 0.01 * $nets} {
  stop "$spef_file leaves $loaded_bare drivers of loaded nets without parasitics, over 1% of $nets nets"
}

foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} { stop "no clock $clock in $sdc_files" }
}
set_propagated_clock [all_clocks]
puts "design $design_file, SDC $sdc_files, $corner corner, SPEF $spef_file, propagated clocks"

# Clock arrival at a pin, rising and late. An unreached pin reads as a huge number.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# Port and nearest clock gate above a clock net, through buffers and
# inverters. The gate is empty on an ungated branch.
set net_roots {}
proc clock_root {net} {
  global net_roots
  set path {}
  set root ""
  while {1} {
    set name [$net getName]
    if {[dict exists $net_roots $name]} {
      set root [dict get $net_roots $name]
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [list [[lindex $bterms 0] getName] ""]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set above [clock_root [[$inst findITerm CLK] getNet]]
      if {$above eq ""} { return "" }
      set root [list [lindex $above 0] [$inst getName]]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  foreach name $path {
    dict set net_roots $name $root
  }
  return $root
}

# REGISTER CLOCK PINS
# A register whose gate the mode's case analysis holds shut (the BIST
# collars in the functional mode) has no clock arrival. It is counted and
# left out of the figures, and any other register without one fails.
if {[catch {flow_macros} macros]} { stop $macros }
set macros [lsort -index 1 -integer [lsort -index 0 $macros]]
if {[llength $macros] != 18} { fail "[llength $macros] memories, not 18" }
set macro_names [lmap entry $macros {[lindex $entry 2] getName}]

set arrivals {}
set groups {}
set held {}
set held_pins {}
set unreached 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] getName] in $macro_names} continue
  set root [clock_root [$iterm getNet]]
  if {$root eq ""} {
    fail "clock net of $name does not lead back to a port through buffers, inverters and gates"
    continue
  }
  lassign $root port gate
  set clocks [get_property $pin clocks]
  set time [arrival $pin]
  if {![llength $clocks] && [sta::pin_sim_logic_value $pin] in {0 1}} {
    dict lappend held $port $gate
    dict set held_pins $name 1
    continue
  }
  if {[llength $clocks] != 1 || $time eq ""} {
    if {[incr unreached] <= 10} { fail "$name has [llength $clocks] clocks and arrival '[get_property $pin arrival_max_rise]'" }
    continue
  }
  set clock [get_name $clocks]
  if {$clock ne $port} { fail "$name is on clock $clock but hangs on port $port" }
  dict set arrivals $name $time
  foreach group [list $clock "$clock [expr {$gate eq "" ? "ungated" : "gated"}]"] {
    dict lappend groups $group [list $time $name]
  }
}
if {$unreached} { fail "$unreached register clock pins without exactly one clock and an arrival" }
dict for {port gates} $held {
  puts [format "%s: %d registers behind %d gates held off by case analysis, not measured" \
    $port [llength $gates] [llength [lsort -unique $gates]]]
}

# MEMORY CLOCK PINS
# Each memory's lead is taken on the mean arrival at the registers whose
# outputs reach its data, address and control pins. Registers held off in
# the mode are counted apart.
set memory_rows {}
foreach entry $macros {
  lassign $entry group index inst
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set time [arrival $clock_pin]
  set clocks [get_property $clock_pin clocks]
  if {$time eq "" || [llength $clocks] != 1} {
    fail "$name/clk has [llength $clocks] clocks and arrival '[get_property $clock_pin arrival_max_rise]'"
    continue
  }
  dict lappend groups "[get_name $clocks] memories" [list $time $name/clk]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set launch {}
  set launch_held 0
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set start_name [get_full_name $start]
    if {[dict exists $arrivals $start_name]} {
      lappend launch [dict get $arrivals $start_name]
    } elseif {[dict exists $held_pins $start_name]} {
      incr launch_held
    }
  }
  if {![llength $launch]} {
    fail "no register launches the inputs of $name"
    continue
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch])}]
  lappend memory_rows [list "$group $index" $name [llength $launch] $launch_held $launch_mean $time [expr {$launch_mean - $time}]]
}

# REPORT
puts ""
puts [format "%-18s %7s %9s %9s %9s %9s  %s" group sinks min_ps mean_ps max_ps skew_ps "latest sink"]
set summary {}
foreach group [lsort [dict keys $groups]] {
  set rows [lsort -real -index 0 [dict get $groups $group]]
  set values [lmap row $rows {lindex $row 0}]
  lassign [lindex $rows 0] low early
  lassign [lindex $rows end] high late
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-18s %7d %9.1f %9.1f %9.1f %9.1f  %s" $group [llength $values] $low $mean $high [expr {$high - $low}] $late]
  dict set summary $group [list $low $high $early $late]
}
puts ""
puts [format "%-14s %-58s %8s %6s %10s %10s %8s" memory instance launches held launch_ps clock_ps lead_ps]
foreach row $memory_rows {
  puts [format "%-14s %-58s %8d %6d %10.1f %10.1f %8.1f" {*}$row]
}
puts ""

# TARGETS
# ring_clk (10 ns) is reported above and held to no target.
foreach clock {clk ring_clk} {
  if {![dict exists $summary $clock]} { fail "no register on $clock" }
}
if {[dict exists $summary clk]} {
  lassign [dict get $summary clk] low high early late
  if {$high > $target_insertion} {
    fail [format "clk register insertion max %.1f ps at %s, target %.0f ps" $high $late $target_insertion]
  }
  if {$high - $low > $target_skew} {
    fail [format "clk register skew %.1f ps, %s to %s, target %.0f ps" [expr {$high - $low}] $early $late $target_skew]
  }
}
set lead_low [expr {$target_lead - $target_tolerance}]
set lead_high [expr {$target_lead + $target_tolerance}]
foreach row $memory_rows {
  lassign $row label name count count_held launch_mean time lead
  if {$lead < $lead_low || $lead > $lead_high} {
    fail [format "%s (%s) clock lead %.1f ps, target %.0f to %.0f ps" $label $name $lead $lead_low $lead_high]
  }
}
if {[llength $memory_rows] != [llength $macros]} { fail "[expr {[llength $macros] - [llength $memory_rows]}] memories not measured" }

set limits [format "insertion %.0f ps, skew %.0f ps, memory lead %.0f to %.0f ps" $target_insertion $target_skew $lead_low $lead_high]
if {$failures} {
  puts "check_clock_tree: FAIL $corner, $failures failures against $limits"
  exit 1
}
lassign [dict get $summary clk] low high
puts [format "check_clock_tree: PASS %s clk insertion max %.1f ps, skew %.1f ps (%s)" $corner $high [expr {$high - $low}] $limits]
