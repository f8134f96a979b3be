set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_index 0

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# A delay cell right at an endpoint's pin, the smallest that brings hold to
# the target without taking setup under the ECO's setup margin. insert_buffer
# needs both the cell and the net name. The HB cells are on the flow's
# dont-use list and are freed by the caller. Returns the new cell.
proc insert_hold_cell {pin target} {
  global hold_cells hold_index eco_setup_margin_ps
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set buffer_name eco_hold_[incr hold_index]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set buffer [$other getInst] }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne [lindex $hold_cells 0]} {
    error "insert_buffer left no [lindex $hold_cells 0] ahead of [get_full_name $pin]"
  }
  foreach cell $hold_cells {
    $buffer swapMaster [$db findMaster $cell]
    if {[worst_slack -to $pin -path_delay min] >= $target} break
    if {[worst_slack -to $pin -path_delay max] < $eco_setup_margin_ps} {
      set index [lsearch -exact $hold_cells $cell]
      if {$index > 0} { $buffer swapMaster [$db findMaster [lindex $hold_cells [expr {$index - 1}]]] }
      break
    }
  }
  return $buffer
}
