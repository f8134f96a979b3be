source [file join [file dirname [info script]] .. flow backend.tcl]

set eco_dir [file normalize [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source [file join $eco_dir fill.tcl]
source [file join $eco_dir hold.tcl]
source [file join $eco_dir routing.tcl]

read_corner_libraries
read_db $eco_build/4_route.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
file delete -force $eco_build/5_repair.odb $eco_build/5_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/4_route.spef
}
write_timing_report 5_repair_before.rpt

# The routed ECO can miss on paths that the patch did not add: base nets
# that crossed the new cells were routed again, and so were the clock
# leaves that took new flops. Each pass mends what the extraction of the
# one before shows: slew and capacitance, setup by repair_timing on the
# patch's cells and new buffers, and hold by a delay cell at each endpoint
# under hold_target_ps. New and changed cells are legalized with the rest
# locked, and only their nets are routed again.
set hold_target_ps 2
# Delay cells of this step are numbered apart from the patch step's.
set hold_index 10000
set repair_passes_eco 2

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} { incr count }
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# A repair that stops with GRT-0703 (a net edited since the incremental
# global route began) goes once more after the route is closed and opened
# again, as in the flow's ECO stage.
proc guarded {args} {
  if {![catch {uplevel #0 $args} message]} return
  if {![string match *GRT-0703* $message]} { error $message }
  puts "ECO [lindex $args 0] stopped: $message"
  global_route -end_incremental
  global_route -start_incremental
  uplevel #0 $args
}

# Place, master and nets of a cell
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

proc cell_states {} {
  global fill_masters
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} continue
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# ROUTER MARKERS
# Markers that the route step left: each gives its box and the nets and
# cells that it names.
proc markers_of {report} {
  set markers {}
  if {![file exists $report]} { return $markers }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend markers [list $x0 $y0 $x1 $y1 $sources]
  }
  return $markers
}

# Signal nets with a wire shape within reach (um) of a marker's box. Clock
# nets are left out, so that the tree keeps its wires.
proc nets_near {markers reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    lappend boxes [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
      [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
  }
  set found {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set span [$net getTermBBox]
    set near 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[$span xMax] + 20 * $dbu > $bx0 && [$span xMin] - 20 * $dbu < $bx1 &&
          [$span yMax] + 20 * $dbu > $by0 && [$span yMin] - 20 * $dbu < $by1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    $walker begin [$net getWire]
    set hit 0
    while {!$hit && [$walker getNextPath $path]} {
      while {[$walker getNextShape $piece]} {
        set shape [$piece cget -shape]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {[$shape xMax] > $bx0 && [$shape xMin] < $bx1 && [$shape yMax] > $by0 && [$shape yMin] < $by1} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} { lappend found [$net getName] }
  }
  return $found
}

set marker_reach 1.0
# Markers that a full try leaves stay in the next one with the same wires,
# as on the route step, so each pass routes at most twice and the next pass
# opens the markers' neighbourhood again.
set route_tries 2
set marker_report [report_file 4_route_drc.rpt]
set routed [cell_states]
set patch_cells {}
set handle [open $eco_build/added_cells.txt]
foreach name [split [read $handle] \n] {
  dict set patch_cells $name 1
}
close $handle
set resized {}
set hold_added 0
set pass_lines {}
for {set pass 1} {$pass <= $repair_passes_eco} {incr pass} {
  set left [violations]
  set marker_list [markers_of $marker_report]
  puts "ECO repair pass $pass: $left violations, [llength $marker_list] router markers"
  if {!$left && ![llength $marker_list]} break
  set pass_start [clock seconds]
  set before [cell_states]
  set fill [fill_record]
  remove_fillers
  global_route -start_incremental

  # SLEW, CAPACITANCE AND SETUP
  # A held base cell stops repair whenever a buffer would take one of its
  # pins (RSZ-3006, ODB-0370), so repair runs on the whole block with sizes
  # kept to their footprint, no buffer removed, no gate cloned and no pins
  # swapped. A base cell that still changed its width takes its master back,
  # since legalization would move it. Base cells that changed master are
  # listed in the report.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    guarded repair_design -match_cell_footprint
  }
  if {[sta::worst_slack_cmd max] < 0} {
    guarded repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $repair_passes -skip_last_gasp \
      -match_cell_footprint -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict exists $patch_cells $name]} continue
    set old [dict get $masters $name]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      puts "ECO repair resized base cell $name to [[$inst getMaster] getName], taken back"
      $inst swapMaster $old
    }
  }

  # HOLD
  free_hold_cells
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target_ps -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    dict set ends [get_full_name $pin] $pin
  }
  dict for {name pin} $ends {
    set slack [worst_slack -to $pin -path_delay min]
    set buffer [insert_hold_cell $pin $hold_target_ps]
    puts [format "ECO hold cell %s (%s) at %s: %.1f to %.1f ps" [$buffer getName] [[$buffer getMaster] getName] \
      $name $slack [worst_slack -to $pin -path_delay min]]
    incr hold_added
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

  # MARKERS
  # The router left these markers after its retries, so their neighbourhood
  # is opened: a new cell that a marker names moves one row up, and every
  # signal net with a wire within marker_reach of a marker loses its wires.
  set marker_nets [nets_near $marker_list $marker_reach]
  set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  foreach marker $marker_list {
    foreach {all name} [regexp -all -inline {inst:(\S+)} [lindex $marker 4]] {
      if {![dict exists $patch_cells $name]} continue
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + $row}]
      puts "ECO marker: new cell $name moves one row up"
    }
  }
  puts "ECO markers: [llength $marker_nets] nets within $marker_reach um of [llength $marker_list] markers"

  # LEGALIZATION
  set now [cell_states]
  set changed {}
  set locked {}
  dict for {name state} $now {
    set inst [$block findInst $name]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
      if {[dict exists $routed $name] && ![dict exists $patch_cells $name]
          && [lindex [dict get $routed $name] 2] ne [lindex $state 2]} {
        dict set resized $name "[lindex [dict get $routed $name] 2] -> [lindex $state 2]"
      }
    }
  }
  # Hold cells stand at their endpoints, some of them in a pin channel, so
  # the repair step legalizes without the patch step's keep-out.
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # NETS TO ROUTE AGAIN
  # The nets of every cell that was added, moved, resized or rewired, as they
  # were and as they are
  set nets {}
  foreach name $changed {
    foreach {pin net} [lindex [cell_state [$block findInst $name]] 3] { dict set nets $net 1 }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] { dict set nets $net 1 }
    }
  }
  foreach name $marker_nets {
    dict set nets $name 1
  }
  set unwired 0
  foreach name [dict keys $nets] {
    incr unwired [unwire [$block findNet $name]]
  }
  puts "ECO repair pass $pass: [llength $changed] cells changed, $unwired of [dict size $nets] nets lose their wires"
  global_route -end_incremental
  # Fill placement works on the placer's last view of the block, which the
  # legalization above took before the fill went back. A legalization with
  # every cell locked renews that view, so that the gaps alone are filled.
  set fill_restored [fill_restore $fill]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set fill_added [fill_gaps ECO_REPAIR${pass}_FILL_]
  global_connect
  check_supplies
  check_placement -verbose -report_file_name [report_file 5_repair_check.rpt]

  # ROUTE, EXTRACT, TIME
  set marker_report [report_file 5_repair_drc.rpt]
  lassign [route_eco $marker_report] markers route_minutes route_markers
  global_connect
  check_supplies
  write_db $eco_build/5_repair.odb
  eco_extract $eco_build/5_repair.odb $eco_build/5_repair.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/5_repair.spef
  }
  lappend pass_lines [format "pass %d: %d cells changed, %d nets routed again, fill %d kept and %d added, route %s min, markers %s, %d violations left, %.1f min" \
    $pass [llength $changed] $unwired $fill_restored $fill_added $route_minutes $route_markers [violations] \
    [expr {([clock seconds] - $pass_start) / 60.0}]]
  puts "ECO repair [lindex $pass_lines end]"
}
if {![file exists $eco_build/5_repair.spef]} {
  file copy -force $eco_build/4_route.spef $eco_build/5_repair.spef
}
set markers [marker_count $marker_report]

# WRITE
check_antennas -report_file [report_file 5_antenna.rpt]
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
file copy -force $eco_build/5_repair.spef $eco_build/final.spef

# REPORT
write_timing_report 5_repair.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file 5_repair_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file 5_repair_hold_paths.rpt]
set handle [open [report_file 5_repair.rpt] a]
puts $handle "router_markers $markers"
puts $handle "hold_cells $hold_added"
puts $handle "base_cells_resized [dict size $resized]"
dict for {name change} $resized {
  puts $handle "# resized $name: $change"
}
foreach line $pass_lines {
  puts $handle "# $line"
}
close $handle
