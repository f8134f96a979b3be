source flow/common.tcl

# TARGETS
set util_goal 0.54
set util_band 0.01
set pitch_goal 0.960
set chain_count 16
set chain_spread 0.10
set top_signal_layer M7
set slvt_limit 0.25
set channel_goal 9.0
set channel_band 0.5

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  return [expr {$value / 1000.0}]
}

# SETTINGS
if {abs($target_util - $util_goal) > 1e-9} { fail "settings: target_util $target_util, not $util_goal" }
if {abs($south_pin_pitch - $pitch_goal) > 1e-9} { fail "settings: south_pin_pitch $south_pin_pitch, not $pitch_goal" }
if {$signal_max_layer ne $top_signal_layer} { fail "settings: signal_max_layer $signal_max_layer, not $top_signal_layer" }

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set util [expr {$area / (double([$core dx]) * [$core dy])}]
if {abs($util - $util_goal) > $util_band} {
  fail [format "utilization at floorplan %.2f%%, outside %.0f%% +- %.0f" [expr {100 * $util}] [expr {100 * $util_goal}] [expr {100 * $util_band}]]
} else {
  pass [format "utilization at floorplan %.2f%%" [expr {100 * $util}]]
}

# DESIGN UNDER CHECK
set design_file $::env(CHECK_DESIGN)
if {[file extension $design_file] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] != [[$floorplan getCoreArea] dx] || [$core dy] != [[$floorplan getCoreArea] dy]} {
  fail "core differs from the floorplan's"
}

# MACROS
set macros [flow_macros]
if {[llength $macros] != 18} { fail "[llength $macros] macros, not 18" }
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach entry $macros {
  lassign $entry group index inst
  set name [$inst getName]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
    fail "$name halo under $macro_halo um"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$core yMax] - [$box yMax] > [expr {round($row_height * $dbu)}] && !($group eq "linebuf" && $index % 2 == 0)} {
    fail "$name is not at the north edge of the core"
  }
  set column [expr {$group eq "linebuf" ? $index / 2 : $index}]
  set want [expr {$column % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} { fail "$name is [$inst getOrient], not $want" }
  set place($group,$index) $box
  foreach other $macros {
    set peer [lindex $other 2]
    if {$peer eq $inst} continue
    set pbox [$peer getBBox]
    if {[$box xMin] < [$pbox xMax] && [$pbox xMin] < [$box xMax] && [$box yMin] < [$pbox yMax] && [$pbox yMin] < [$box yMax]} {
      fail "$name overlaps [$peer getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$rbox xMax]
        && [$rbox yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# Pin channels: each MY column faces the R0 column east of it
proc channel {west east} {
  return [um [expr {[$east xMin] - [$west xMax]}]]
}
set pairs {}
foreach bank {0 2} {
  lappend pairs linebuf,[expr {2 * $bank}] linebuf,[expr {2 * $bank + 2}]
}
foreach k {0 2 4 6} {
  lappend pairs transpose,$k transpose,[expr {$k + 1}]
}
foreach {west east} $pairs {
  if {![info exists place($west)] || ![info exists place($east)]} continue
  set width [channel $place($west) $place($east)]
  if {abs($width - $channel_goal) > $channel_band} {
    fail [format "channel %s | %s is %.2f um" $west $east $width]
  }
}
if {[info exists place(linebuf,0)] && [info exists place(linebuf,1)]} {
  for {set i 0} {$i < 10} {incr i 2} {
    if {[$place(linebuf,$i) yMax] > [$place(linebuf,[expr {$i + 1}]) yMin]} { fail "line buffer $i is not below [expr {$i + 1}]" }
  }
  if {[$place(linebuf,8) xMax] > [$place(transpose,0) xMin]} { fail "line buffers are not west of the transpose memories" }
  if {[$place(transpose,3) xMax] > [$place(transpose,4) xMin]} { fail "strip A is not west of strip B" }
}
if {$failures == 0} { pass "18 macros placed, oriented and kept out" }

# PINS
proc bus {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set south_order [concat in_valid in_ready in_eol in_eot [bus in_data 0 63] [bus out_data 63 0] \
  out_eot out_eol out_ready out_valid]
set north_pins [concat clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_frame [bus ring_in_data 7 0] \
  ring_out_valid ring_out_frame [bus ring_out_data 7 0] test_mode scan_en [bus scan_in 15 0] \
  [bus scan_out 15 0] bist_done bist_fail]

set south {}
set pin_failures $failures
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ne $pin_layer} { fail "$name is on $layer" }
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    if {$name ni $south_order} { fail "$name is on the south edge" }
  } elseif {[$box yMax] == [$die yMax]} {
    if {$name ni $north_pins} { fail "$name is on the north edge" }
  } else {
    fail "$name is on neither the north nor the south edge"
  }
}
set south [lsort -integer -index 0 $south]
set names [lmap pin $south {lindex $pin 1}]
if {$names ne $south_order} {
  for {set i 0} {$i < [llength $south_order]} {incr i} {
    if {[lindex $names $i] ne [lindex $south_order $i]} {
      fail "south pin $i is [lindex $names $i], not [lindex $south_order $i]"
      break
    }
  }
}
set pitch_dbu [expr {round($pitch_goal * $dbu)}]
for {set i 1} {$i < [llength $south]} {incr i} {
  set step [expr {[lindex $south $i 0] - [lindex $south [expr {$i - 1}] 0]}]
  if {$step != $pitch_dbu} {
    fail "south pitch [um $step] um after [lindex $south [expr {$i - 1}] 1]"
    break
  }
}
set middle [expr {([lindex $south 0 0] + [lindex $south end 0]) / 2.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs($middle - $centre) > $pitch_dbu} { fail "south pins centred [um [expr {$middle - $centre}]] um off the die centre" }
if {$failures == $pin_failures} { pass "[llength $south] south pins in fabric order at $pitch_goal um, north pins on the north edge" }

# SCAN
set scan_flops {}
set plain {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $name] && [$inst getName] ne "scan_lockup_latch"} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops without scan, first [lindex $plain 0]"
} elseif {![llength $scan_flops]} {
  fail "no scan flops"
} else {
  pass "[llength $scan_flops] flops, every one a scan flop"
}
if {$slvt > $slvt_limit * $cells} {
  fail [format "SLVT share %.1f%%" [expr {100.0 * $slvt / $cells}]]
} else {
  pass [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
}

# Chains: walk from each scan_in pin to SI, and from QN to the next SI,
# through any buffers or inverters that repair put on the way, and the
# lockup latch at the end of the ring_clk part
proc next_scan_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return ""
}

set heads {}
for {set i 0} {$i < $chain_count} {incr i} {
  set head [next_scan_flop [[$block findBTerm "scan_in\[$i\]"] getNet]]
  if {$head ne ""} { lappend heads $head }
}
if {![llength $heads]} {
  puts "NOTE scan chains not stitched yet: no scan_in pin reaches an SI pin, chain balance not checked"
} else {
  set lengths {}
  set on_chain 0
  set visited {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set flop [next_scan_flop [[$block findBTerm "scan_in\[$i\]"] getNet]]
    set length 0
    while {$flop ne "" && ![dict exists $visited $flop]} {
      dict set visited $flop 1
      incr length
      set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    lappend lengths $length
    incr on_chain $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$on_chain != [llength $scan_flops]} {
    fail "$on_chain of [llength $scan_flops] scan flops on the $chain_count chains"
  } elseif {$longest > (1.0 + $chain_spread) * $shortest} {
    fail "chains run from $shortest to $longest flops"
  } else {
    pass "$chain_count chains of $shortest to $longest flops"
  }
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level < 1 && [file extension $design_file] eq ".def"} {
  puts "NOTE a DEF holds no routing layer setting, not checked"
} elseif {$max_level < 1 || $max_level > $top_level} {
  fail "maximum routing layer level $max_level, above $top_signal_layer or unset"
} else {
  pass "signal routing up to [[$tech findRoutingLayer $max_level] getName]"
}
# Wires above the top layer on a routed design are sign-off's routing check.


if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
