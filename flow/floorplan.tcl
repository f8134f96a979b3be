source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze (doc/plan.rst, "Floorplan"). The stage
# stops if the synthesized area moves the starting utilization by more than
# util_tolerance from target_util.
set m $core_margin
set die_width $fixed_die_width
set die_height $fixed_die_height
set core_llx $m
set core_lly $m
set core_urx [expr {$die_width - $m}]
set core_ury [expr {$die_height - $m}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_area [expr {$core_width * $core_height}]
set util [expr {($cell_area + $macro_area) / $core_area}]

puts [format "FLOORPLAN cell area      %10.1f um2" $cell_area]
puts [format "FLOORPLAN macro area     %10.1f um2" $macro_area]
puts [format "FLOORPLAN die            %.3f x %.3f um" $die_width $die_height]
puts [format "FLOORPLAN core           %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "FLOORPLAN utilization    %.2f%%" [expr {100 * $util}]]
if {abs($util - $target_util) > $util_tolerance} {
  error [format "utilization %.2f%% is more than %.0f points from %.0f%%" [expr {100 * $util}] \
    [expr {100 * $util_tolerance}] [expr {100 * $target_util}]]
}

# Line buffers: b0 b1 | b2 b3 | b4, transpose: k0 k1 | k2 k3 | k4 k5 | k6 k7,
# each pair with one pin channel, and bank 4 facing the middle gap.
set linebuf_run [expr {5 * $macro_width + 2 * $channel_width}]
set transpose_run [expr {8 * $macro_width + 4 * $channel_width}]
set middle_gap [expr {$core_width - $linebuf_run - $transpose_run}]
puts [format "FLOORPLAN macro row      %.2f + %.2f um, middle gap %.2f um" $linebuf_run $transpose_run $middle_gap]
if {$middle_gap < $min_middle_gap} {
  error [format "core is %.2f um wide, but the macro row needs %.2f" $core_width \
    [expr {$linebuf_run + $transpose_run + $min_middle_gap}]]
}
set band [expr {$core_height - $transpose_height}]
puts [format "FLOORPLAN south band     %.2f um" $band]
if {$band < $min_south_band} {
  error [format "south band is %.2f um, under %.2f" $band $min_south_band]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Origins go on the site grid in x and on the M4 track grid in y, so that the
# macro pins (48 nm above a 48 nm multiple) sit on tracks.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set macro_y [snap [expr {$core_ury - $transpose_height}] 0.048]
set x [snap $core_llx $site_width]
foreach bank {0 1 2 3 4} {
  set columns($bank) $x
  set step [expr {$macro_width + ($bank % 2 == 0 ? $channel_width : 0.0)}]
  set x [expr {[snap [expr {$x + $step}] $site_width] + $site_width}]
}
set x [snap [expr {$core_urx - $macro_width}] $site_width]
foreach k {7 6 5 4 3 2 1 0} {
  set transpose_x($k) $x
  set step [expr {$macro_width + ($k % 2 == 1 ? $channel_width : 0.0)}]
  set x [snap [expr {$x - $step}] $site_width]
}

# Even columns are mirrored (MY) so that their pins face east into the
# channel, odd columns keep R0 and face west.
foreach entry [flow_macros] {
  lassign $entry group index inst
  if {$group eq "linebuf"} {
    set bank [expr {$index / 2}]
    set half [expr {$index % 2}]
    set xy [list $columns($bank) [expr {$half ? $macro_y + $linebuf_height : $macro_y - $linebuf_gap}]]
    set orient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  } else {
    set xy [list $transpose_x($index) $macro_y]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location $xy -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set macros [lmap entry [flow_macros] {lindex $entry 2}]
if {[llength $macros] != 18} {
  error "expected 18 macros, found [llength $macros]"
}
foreach a $macros {
  set box [$a getBBox]
  if {[$box xMin] < round($core_llx * $dbu) || [$box yMin] < round($core_lly * $dbu)
      || [$box xMax] > round($core_urx * $dbu) || [$box yMax] > round($core_ury * $dbu)} {
    error "[$a getName] lies outside the core"
  }
  foreach b $macros {
    if {$a eq $b} continue
    set other [$b getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$a getName] overlaps [$b getName]"
    }
  }
}

# ROWS AND TAPS
# The rows are cut around each macro and its halo. Rows narrower than the tap
# step are kept (the channels need them), and get a tap from the loop below.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $site_width * 10}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach tap_x [dict get $taps_by_row $y] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set name "TAP_SHORT_ROW_$added"
  set inst [odb::dbInst_create $block $tap_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus LOCKED
  incr added
}
puts "FLOORPLAN taps added in short rows: $added"

# PINS
proc place_pin_row {pins edge x_first pitch} {
  global pin_layer pin_size die_height
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set x $x_first
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The fabric order, west to east
set south_pins [concat in_valid in_ready in_eol in_eot [bus in_data 0 63] [bus out_data 63 0] \
  out_eot out_eol out_ready out_valid]
set track_x 0.012
set span [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set first [expr {$track_x + [snap [expr {($die_width - $span) / 2.0 - $track_x}] 0.048]}]
place_pin_row $south_pins south $first $south_pin_pitch

# North: scan in over the line buffers, ring interface over the middle gap,
# clocks and test pins at the centre, scan out over the transpose memories.
set gap_centre [expr {$columns(4) + $macro_width + $middle_gap / 2.0}]
set north_groups [list \
  [bus scan_in 0 15] [expr {$core_llx + $linebuf_run / 2.0}] \
  [concat ring_in_valid ring_in_frame [bus ring_in_data 7 0] ring_clk ring_rst_n \
    ring_out_valid ring_out_frame [bus ring_out_data 7 0]] $gap_centre \
  {test_mode scan_en clk rst_n bist_done bist_fail} [expr {$die_width / 2.0 + 8.0}] \
  [bus scan_out 0 15] [expr {$core_urx - $transpose_run / 2.0}]]
foreach {pins centre} $north_groups {
  set span [expr {([llength $pins] - 1) * $north_pin_pitch}]
  set first [expr {$track_x + [snap [expr {$centre - $span / 2.0 - $track_x}] 0.048]}]
  place_pin_row $pins north $first $north_pin_pitch
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# REPORT
set handle [open [report_file 2_floorplan.rpt] w]
puts $handle [format "cell_area_um2 %.3f" $cell_area]
puts $handle [format "macro_area_um2 %.3f" $macro_area]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $handle [format "utilization_pct %.2f" [expr {100 * $util}]]
puts $handle [format "middle_gap_um %.2f" $middle_gap]
puts $handle [format "south_band_um %.2f" $band]
puts $handle "short_row_taps $added"
close $handle

write_db $build_dir/2_floorplan.odb
