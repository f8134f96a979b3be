proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
if {[catch {source [file join [file dirname [info script]] .. flow backend.tcl]} message]} {
  stop "flow/backend.tcl not read: $message"
}
foreach name {CAPTURE_SESSION CAPTURE_DESIGN CAPTURE_SDC CAPTURE_SPEF CAPTURE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set session $::env(CAPTURE_SESSION)
set design_file $::env(CAPTURE_DESIGN)
set sdc_files $::env(CAPTURE_SDC)
set spef_file $::env(CAPTURE_SPEF)
set out_dir $::env(CAPTURE_OUT)
set endpoint_file [expr {[info exists ::env(CAPTURE_ENDPOINTS)] ? $::env(CAPTURE_ENDPOINTS) : ""}]
foreach file [list $design_file {*}$sdc_files {*}$endpoint_file] {
  if {![file exists $file]} { stop "$file does not exist" }
}
# The word placement instead of a SPEF asks for placement estimates, for a
# database that has not been routed.
if {$spef_file ne "placement" && ![file exists $spef_file]} { stop "$spef_file does not exist" }

# LIBRARIES AND DESIGN
if {[catch {
  read_corner_libraries
  read_db $design_file
} message]} { stop "inputs not read: $message" }

# A clock port that drives buffers has a tree. The port budgets of the SDC
# are then taken against the propagated clock, as in the flow after the tree.
set block [ord::get_db_block]
set tree 0
foreach clock_port {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[regexp {^(BUF|CLKBUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree 1 }
  }
}
if {$tree} { set ::clock_tree_built 1 }
if {[catch {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
} message]} { stop "$sdc_files not read: $message" }
if {$tree} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# PARASITICS
if {$spef_file eq "placement"} {
  set_flow_rc
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  if {[catch {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef_file
    }
  } message]} { stop "$spef_file not read: $message" }
  set parasitics "SPEF $spef_file"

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
  set nets [llength [$block getNets]]
  set coverage "$bare drivers without parasitics, $loaded_bare of them on nets with loads, in $nets nets"
  puts $coverage
  if {$loaded_bare > 0.01 * $nets} {
    stop "$spef_file leaves $loaded_bare drivers of loaded nets without parasitics, over 1% of $nets nets"
  }
}
foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} { stop "no clock $clock in $sdc_files" }
}
set results [dict create session $session sdc $sdc_files parasitics $parasitics clocks $clocks]
if {[info exists coverage]} { dict set results coverage $coverage }
puts "session $session: design $design_file, SDC $sdc_files, $parasitics, $clocks clocks, corners slow (SS) and fast (FF)"

# REGISTER CLOCKS
# In the ASAP7 Liberty an ICG passes the rising clock edge only on its
# default arc, which case analysis turns off once ENA or SE is held at 1.
# Registers behind such a gate then have no active edge and no checks, so
# they are counted here.
proc held_open_gate {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set level 0} {$level < 12 && $net ni {"" NULL}} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { return 0 }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      return [expr {[sta::pin_sim_logic_value [sta::find_pin $gate/SE]] eq "1"
        || [sta::pin_sim_logic_value [sta::find_pin $gate/ENA]] eq "1"}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return 0
}
set clock_pins [all_registers -clock_pins]
set unclocked {}
set unexplained {}
foreach pin $clock_pins {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend unclocked [get_full_name $pin]
    if {![held_open_gate $pin]} { lappend unexplained [get_full_name $pin] }
  }
}
if {[llength $unexplained]} {
  stop "[llength $unexplained] register clock pins see no rising clock edge and sit behind no gate held open, first: [lrange $unexplained 0 4]"
}
dict set results registers [llength $clock_pins]
dict set results unclocked [llength $unclocked]
dict set results unclocked_bypass [llength [lsearch -all -glob $unclocked u_bist.*u_collar.bypass_q*]]
dict set results unclocked_examples [lrange [lsort -dictionary $unclocked] 0 2]

# SCAN HOPS INTO CROSSING DESTINATIONS
set destinations [get_cells -quiet {u_ring.u_sync_*.first_q* u_ring.held_config_q* u_ring.status_capture_q* u_ring.count_capture_q*}]
dict set results destinations [llength $destinations]
set hops {}
foreach cell $destinations {
  set cell_name [get_full_name $cell]
  set scan_in ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SI"} { set scan_in $pin }
  }
  if {$scan_in eq ""} {
    dict set hops $cell_name [dict create pin "" driven 0]
    continue
  }
  set pin_name [get_full_name $scan_in]
  set net [get_nets -quiet -of_objects $scan_in]
  set drivers {}
  if {$net ni {"" NULL}} {
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
      [get_ports -quiet -of_objects $net -filter "direction==input"]]
  }
  if {![llength $drivers]} {
    dict set hops $cell_name [dict create pin $pin_name driven 0]
    continue
  }
  set sources [lsort -unique [lmap start [get_fanin -to $scan_in -flat -startpoints_only] {get_full_name $start}]]
  set hop [dict create pin $pin_name driven 1 sources $sources]
  dict set hop unclocked_sources [lmap source $sources {expr {$source in $unclocked ? $source : [continue]}}]
  foreach scene {slow fast} {
    foreach side {max min} {
      set paths [find_timing_paths -to $scan_in -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        dict set hop $scene $side [list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_required_time]] \
          [get_full_name [get_property $path startpoint]]]
      } else {
        dict set hop $scene $side ""
      }
    }
  }
  dict set hops $cell_name $hop
}
dict set results hops $hops

# HOLD ENDPOINTS
# Every endpoint below the listing limit, and the worst few in any case. The
# flow session is handed these names and reports its own slack on them.
set hold_list_ps 30.0
set hold_list_count 20
dict set results hold_list_ps $hold_list_ps
dict set results hold_list_count $hold_list_count
if {$session eq "capture"} {
  foreach scene {slow fast} {
    set slacks {}
    # A search frees the path ends of the one before, so each is read at once.
    foreach selection [list [list -group_path_count 1000000 -slack_max $hold_list_ps] [list -group_path_count $hold_list_count]] {
      foreach path [find_timing_paths -path_delay min -scenes $scene {*}$selection -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
      }
    }
    dict set results endpoints $scene $slacks
  }
}

# The endpoint file has a scene and an endpoint name on each line.
if {$endpoint_file ne ""} {
  set handle [open $endpoint_file]
  set wanted {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} { stop "unparsed line of $endpoint_file: $line" }
    dict lappend wanted {*}$line
  }
  close $handle
  dict for {scene names} $wanted {
    set pins {}
    set missing {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports -quiet $name] }
      if {$pin eq ""} { lappend missing $name } else { lappend pins $pin }
    }
    if {[llength $missing]} { stop "[llength $missing] endpoints not found in $design_file, first: [lindex $missing 0]" }
    set slacks {}
    set paths [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count [expr {[llength $pins] + 1}] \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    dict set results compared $scene $slacks
  }
}

# WORST HOLD PATHS AT FF
# The worst of the capture session, and the worst from a collar bypass
# register. Each is reported again between its own start and end point.
set bypass [get_cells -quiet u_bist.*u_collar.bypass_q*]
dict set results bypass_registers [llength $bypass]
set reports {}
if {$session eq "capture"} { lappend reports worst {} }
if {$session in {capture flow} && [llength $bypass]} { lappend reports bypass [list -from $bypass] }
foreach {label selection} $reports {
  set file [file join $out_dir ${session}_${label}_hold_ff.rpt]
  file delete -force $file
  set paths [find_timing_paths {*}$selection -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    dict set results path_$label ""
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  dict set results path_$label [list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_required_time]] \
    [get_full_name $start] [get_full_name $end]]
  report_checks -from $start -to $end -path_delay min -scenes fast -format full_clock_expanded > $file
  dict set results report_$label $file
}

# RESULTS
set handle [open [file join $out_dir $session.dict] w]
puts $handle $results
close $handle
puts "session $session: results in [file join $out_dir $session.dict]"
