source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db $build_dir/5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Before the tree a flop's clock net leads back to its port through ICGs only.
proc clock_root {net {gated_name ""}} {
  if {$gated_name ne ""} { upvar $gated_name gated }
  set gated 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gated eq 0} { set gated [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set ungated {}
set branch_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet] gated]
  if {$domain ni {clk ring_clk}} {
    error "[$inst getName] is clocked from $domain"
  }
  dict set flops [$inst getName] [list $inst $domain]
  dict set branch_of [$inst getName] [expr {$gated eq 0 ? $domain : $gated}]
  if {$gated eq 0 && $domain eq "clk"} {
    dict set ungated [$inst getName] 1
  }
}

# SYNCHRONIZER PAIRS
# A first stage is followed in its chain by its own second stage, so that no
# chain ends on it and its scan path leads only to that stage.
set pairs {}
dict for {name entry} $flops {
  if {[regexp {^(.*u_sync_\w+)\.first_q} $name -> prefix]} {
    dict set pairs $prefix first $name
  } elseif {[regexp {^(.*u_sync_\w+)\.second_q} $name -> prefix]} {
    dict set pairs $prefix second $name
  }
}
set paired {}
set units {}
dict for {prefix stages} $pairs {
  if {![dict exists $stages first] || ![dict exists $stages second]} {
    error "synchronizer $prefix lacks a stage: $stages"
  }
  set first [dict get $stages first]
  set second [dict get $stages second]
  set domain [lindex [dict get $flops $first] 1]
  if {[lindex [dict get $flops $second] 1] ne $domain} {
    error "synchronizer $prefix has stages in two domains"
  }
  lappend units [list {*}[centre [lindex [dict get $flops $first] 0]] $domain [list $first $second] \
    [dict get $branch_of $first]]
  dict set paired $first 1
  dict set paired $second 1
}
dict for {name entry} $flops {
  if {[dict exists $paired $name]} continue
  lassign $entry inst domain
  lappend units [list {*}[centre $inst] $domain [list $name] [dict get $branch_of $name]]
}
puts "SCAN [dict size $flops] flops, [dict size $pairs] synchronizer pairs"

# ORDER
# Columns of scan_column_width run west to east, and the order snakes up one
# column and down the next. Each column is cut into segments of
# scan_segment_height, and inside a segment the flops of one clock branch
# follow each other. Contiguous runs of that order become the chains. A
# chain that steps between branches at every flop needed a hold buffer on
# 3,414 of its SI pins at the tree stage.
proc snake_key {unit} {
  global scan_column_width scan_segment_height dbu
  lassign $unit x y domain names branch
  set column [expr {int($x / ($scan_column_width * $dbu))}]
  set segment [expr {int($y / ($scan_segment_height * $dbu))}]
  set along [expr {$column % 2 ? -$y : $y}]
  return [list $column [expr {$column % 2 ? -$segment : $segment}] $branch $along]
}
proc snake_order {units} {
  set keyed [lmap unit $units {list {*}[snake_key $unit] $unit}]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 4}]
}

set core_units {}
set ring_units {}
set ring_count 0
set ring_x 0
foreach unit $units {
  if {[lindex $unit 2] eq "ring_clk"} {
    lappend ring_units $unit
    incr ring_count [llength [lindex $unit 3]]
    set ring_x [expr {$ring_x + [lindex $unit 0] * [llength [lindex $unit 3]]}]
  } else {
    lappend core_units $unit
  }
}
set core_units [snake_order $core_units]
set ring_units [snake_order $ring_units]

# The ring_clk flops head the chain whose stripe holds their centroid.
set total [dict size $flops]
set core_box [$block getCoreArea]
set ring_x [expr {$ring_x / double($ring_count)}]
set ring_chain [expr {int($scan_chains * ($ring_x - [$core_box xMin]) / double([$core_box dx]))}]
set ring_chain [expr {min(max($ring_chain, 0), $scan_chains - 1)}]

set chains {}
set position 0
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set target [expr {($chain + 1) * $total / double($scan_chains)}]
  if {$chain >= $ring_chain} {
    set target [expr {$target - $ring_count}]
  }
  set members {}
  while {$position < [llength $core_units]} {
    set unit [lindex $core_units $position]
    set size [llength [lindex $unit 3]]
    if {$chain < $scan_chains - 1 && $taken + $size / 2.0 > $target} break
    lappend members {*}[lindex $unit 3]
    incr position
    incr taken $size
  }
  if {$chain == $ring_chain} {
    set ring_members {}
    foreach unit $ring_units {
      lappend ring_members {*}[lindex $unit 3]
    }
    set members [concat $ring_members [list LOCKUP] $members]
  }
  lappend chains $members
}

# CHAIN ENDS
# The last flop of a chain drives scan_out, so it counts among the port
# flops whose clock latency sign-off holds to their mean, and its path to
# the pin has half a period. Each chain ends on its member nearest its
# scan_out pin, or on the nearest flop of the ungated clk tree when that
# lies at most scan_end_slack_um further. Ends chosen among ungated flops
# alone lay up to 282 um from their pins and missed the scan_out budget by
# 2 to 8 ps (runs/backend_tree.rst).
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] px py
  set nearest ""
  set nearest_ungated ""
  foreach name $members {
    if {$name eq "LOCKUP" || [dict exists $paired $name]} continue
    if {[lindex [dict get $flops $name] 1] ne "clk"} continue
    lassign [centre [lindex [dict get $flops $name] 0]] x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $name $distance]
    }
    if {[dict exists $ungated $name] && ($nearest_ungated eq "" || $distance < [lindex $nearest_ungated 1])} {
      set nearest_ungated [list $name $distance]
    }
  }
  set end $nearest
  if {$nearest_ungated ne "" && [lindex $nearest_ungated 1] <= [lindex $nearest 1] + $scan_end_slack_um} {
    set end $nearest_ungated
  }
  lassign $end best best_distance
  set index [lsearch -exact $members $best]
  lset chains $chain [concat [lreplace $members $index $index] [list $best]]
  puts [format "SCAN chain %d ends on %s (%s), %.1f um from scan_out" $chain $best \
    [expr {[dict exists $ungated $best] ? "ungated" : "gated"}] $best_distance]
}

# STITCH
proc new_cell {master_name name near} {
  global db block
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set buffer_master BUFx2_ASAP7_75t_$primary_tag
set ring_net [[$block findBTerm ring_clk] getNet]
set removed_ties 0
set lengths {}
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain position instance clock inverted"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set head [lindex [dict get $flops [lindex $members 0]] 0]
  set tail [lindex [dict get $flops [lindex $members end]] 0]

  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [new_cell $buffer_master scan_in_buffer_$chain $head]
  attach $buffer A $port_net
  set previous [new_net scan_in_buffered_$chain]
  attach $buffer Y $previous

  # A flop stores its SI value and passes it on inverted from QN, so every
  # second flop holds scan_in inverted. The lockup latch does not invert.
  set position 0
  set length 0
  set last ""
  foreach name $members {
    if {$name eq "LOCKUP"} {
      set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup_latch $last]
      attach $latch CLK $ring_net
      attach $latch D $previous
      set previous [new_net scan_lockup_q]
      attach $latch Q $previous
      puts $listing "$chain $position scan_lockup_latch ring_clk [expr {$length % 2}]"
      incr position
      continue
    }
    lassign [dict get $flops $name] inst domain
    attach $inst SI $previous
    puts $listing "$chain $position $name $domain [expr {$length % 2}]"
    set previous [[$inst findITerm QN] getNet]
    set last $inst
    incr position
    incr length
  }
  lappend lengths $length

  # The RTL ties scan_out low. That tie cell goes, and the chain end drives the port.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_ties
    } else {
      error "scan_out\[$chain\] also drives [$inst getName]"
    }
  }
  # The buffer stands at the pin, so that the long wire from the chain end
  # hangs on a cell pin, which the slew repair buffers. Driving the port's
  # wire itself from the chain end, it saw 0.75 ns of slew at the port and
  # missed the scan_out budget (runs/backend_tree.rst).
  set buffer [new_cell $buffer_master scan_out_buffer_$chain $tail]
  lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] px py
  $buffer setLocation $px [expr {[[$block getCoreArea] yMax] - round($row_height * $dbu)}]
  attach $buffer A $previous
  attach $buffer Y $out_net
  puts "SCAN chain $chain: $length flops, [llength $members] cells, scan_out [expr {$length % 2 ? "inverted" : "true"}]"
}
close $listing

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != $total} {
  error "chains hold [tcl::mathop::+ {*}$lengths] of $total flops"
}
if {$longest > (1.0 + $scan_spread) * $shortest} {
  error "chains run from $shortest to $longest flops"
}
if {$removed_ties != $scan_chains} {
  error "removed $removed_ties scan_out tie cells, expected $scan_chains"
}

# No flop may still feed its own SI.
foreach {name entry} $flops {
  set inst [lindex $entry 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "$name is left off the chains"
  }
}

# PLACEMENT
global_connect
check_supplies
detailed_placement
check_placement -verbose -report_file_name [report_file 6_stitch_check.rpt]

# REPORT
set handle [open [report_file 6_stitch.rpt] w]
puts $handle "chains $scan_chains"
puts $handle "ring_chain $ring_chain"
puts $handle "ring_flops $ring_count"
puts $handle "shortest $shortest"
puts $handle "longest $longest"
puts $handle "lengths $lengths"
close $handle

write_db $build_dir/6_stitch.odb
