source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_leaf.tcl]

read_corner_libraries
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# Slow-corner clock pin slew above which a leaf is split again (sign-off: 60
# ps at TT, which reads lower than SS)
set eco_clock_slew_ps 55

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Sign-off's SPEF for each corner when ECO_SPEF_SLOW and ECO_SPEF_FAST name
# them, otherwise the route stage's extraction. Extracting here would drop
# the router's patches from the database (on the first try the router then
# met 2,069,615 markers in its first pass and crashed).
proc read_eco_spef {} {
  global build_dir
  if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/8_route.spef
    }
  }
}
read_eco_spef
write_timing_report 9_eco_before.rpt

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

# Every cell's place and master before any change: new and changed cells are
# legalized and their nets routed again below. The fill goes first, and the
# incremental global route tracks every later edit.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT. The tree splits its
# leaves on placement estimates; here the leaves whose flops read more than
# eco_clock_slew_ps at the slow corner on extracted parasitics are split again.
set clock_leaf_buffers 0
if {[catch {
  lassign [split_slow_leaves $eco_clock_slew_ps $leaf_group_um $leaf_buffer eco_leaf_buffer_] leaf_nets clock_leaf_buffers
  puts [format "ECO clock leaves over %.0f ps: %d nets, %d buffers" $eco_clock_slew_ps $leaf_nets $clock_leaf_buffers]
} message]} {
  puts "ECO clock leaf split stopped: $message"
}

# PORT REGISTER SKEW
# Sign-off holds the flops on port paths within 5% of the period of their
# mean latency at every corner. The tree is balanced on placement estimates,
# which put the fabric output flops about 80 ps closer to the input flops
# than extraction did on the first routed run. Here, on extracted
# parasitics, the flops that come early on the mean get delay buffers at
# their clock pins, one a round for each leaf net, until all lie within
# port_skew_window_pct of the period of the mean. Latency is that of the
# port budgets (/opt/signoff/sdc.tcl, sourced by the SDC): midway between
# early and late, at the slow corner. The flops at the ends of the scan
# chains count, since scan_in and scan_out have budgets on clk too.
proc port_registers {} {
  set regs {}
  set inputs [get_ports {in_valid in_eol in_eot in_data[*] out_ready scan_in[*]}]
  set outputs [get_ports {in_ready out_valid out_eol out_eot out_data[*] bist_done bist_fail scan_out[*]}]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[regexp {^(.*)/(D|SI)$} [get_full_name $pin] -> reg]} { dict set regs $reg 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> reg]} { dict set regs $reg 1 }
  }
  return [dict keys $regs]
}

proc port_arrivals {regs} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set wanted {}
  foreach reg $regs {
    dict set wanted $reg/CLK 1
  }
  set arrivals {}
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {![dict exists $wanted $name]} continue
    dict set arrivals [string range $name 0 end-4] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

# Nets whose loads changed without a cell moving; their wires go too.
set rewired_nets {}

# The clock pin of the nearest ICG above a flop, or of the leaf buffer when
# the flop is ungated
proc branch_clock_pin {reg} {
  set net [[[sta::sta_to_db_inst [get_cells $reg]] findITerm CLK] getNet]
  set leaf ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $leaf }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    if {![regexp {^BUF} $master]} { return $leaf }
    if {$leaf eq ""} { set leaf [$inst findITerm A] }
    set net [[$inst findITerm A] getNet]
  }
}

# Moves a clock input pin to the nearest net above it that arrives at least
# advance_ps earlier, through a buffer of its own beside the pin.
proc advance_clock_pin {iterm advance_ps name} {
  global branch_buffer branch_buffer_ps rewired_nets
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set latest [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $advance_ps - $branch_buffer_ps}]
  set net $old
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return 0 }
    set up [$driver getInst]
    if {![regexp {^(BUF|ICG)} [[$up getMaster] getName]]} { return 0 }
    set input [expr {[string match ICG* [[$up getMaster] getName]] ? [$up findITerm CLK] : [$up findITerm A]}]
    set net [$input getNet]
    if {[get_property [get_pins [$up getName]/[[$input getMTerm] getName]] arrival_max_rise] <= $latest} break
  }
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set feed [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $feed
  $iterm disconnect
  $iterm connect $feed
  dict set rewired_nets [$old getName] $old
  puts [format "ECO advanced %s by about %.1f ps from %s" $pin_name $advance_ps [$net getName]]
  return 1
}

set port_delays 0
set port_advances 0
set port_advance_index 0
if {[catch {
  set regs [port_registers]
  set window [expr {$port_skew_window_pct / 100.0 * $clock_period_ps}]

  # Late branches: the flops more than a window after the mean, grouped by
  # their ICG (or their leaf buffer when ungated), are moved earlier by
  # their mean lateness at that pin.
  set arrivals [port_arrivals $regs]
  set values [lsort -real [dict values $arrivals]]
  set middle [lindex $values [expr {[llength $values] / 2}]]
  set late {}
  dict for {reg time} $arrivals {
    if {$time <= $middle + $window} continue
    set pin [branch_clock_pin $reg]
    if {$pin eq ""} continue
    dict lappend late $pin [expr {$time - $middle}]
  }
  dict for {pin lateness} $late {
    set advance [expr {[tcl::mathop::+ {*}$lateness] / double([llength $lateness])}]
    incr port_advances [advance_clock_pin $pin $advance port_advance_[incr port_advance_index]]
  }
  if {$port_advances} {
    global_connect
  }

  # Early flops: a delay buffer at the clock pins of each leaf net a round.
  # Flops are early when they lie a window before the mean, or two windows
  # before the latest flop, so that a late flop left over pulls the rest up.
  for {set round 0} {$round < $port_skew_rounds} {incr round} {
    set arrivals [port_arrivals $regs]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "ECO port flops round %d: %d of %d flops timed, %.1f to %.1f ps, mean %.1f" $round \
      [dict size $arrivals] [llength $regs] $low $high $mean]
    if {$high - $mean <= $window && $mean - $low <= $window} break
    set floor [expr {max($mean - $window, $high - 2.0 * $window)}]
    set groups {}
    dict for {reg time} $arrivals {
      if {$time >= $floor} continue
      set inst [sta::sta_to_db_inst [get_cells $reg]]
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $reg
    }
    if {![dict size $groups]} break
    dict for {net group} $groups {
      set xs {}
      set ys {}
      foreach reg $group {
        set box [[sta::sta_to_db_inst [get_cells $reg]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      insert_buffer -buffer_cell $branch_delay_buffer -load_pins [pins_of [lmap reg $group {string cat $reg /CLK}]] \
        -location [list $x $y] -buffer_name port_delay_[incr port_delays]
    }
  }
} message]} {
  puts "ECO port flop balance stopped: $message"
}
puts "ECO port flops: $port_advances branches advanced, $port_delays delay buffers"

# Larger masters of an instance's family (same function and threshold
# voltage: BASExN[f]_ASAP7_75t_V), narrowest first. Fractional sizes (xp)
# stay out, as in the flow's dont-use list.
proc larger_sizes {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Z0-9]+)x[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base tail]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${base}x\[0-9\]+f?_${tail}\$" [$other getName]]} continue
      if {[$other getWidth] <= [$master getWidth]} continue
      lappend sizes [list $other [$other getWidth]]
    }
  }
  return [lmap item [lsort -integer -index 1 $sizes] {lindex $item 0}]
}

# MEMORY CLOCK PINS
# The tree's delay rounds put a BUFx2 ahead of each memory clock pin. On
# the clean-checkout run of commit 81ae691 (runs/backend_eco.rst) it took
# about 111 ps into the pin's 25 fF at SS, and transposes 4 to 7 came 70 to
# 100 ps later than the other memories: their reads into the BIST compare
# flops missed setup by up to 20.6 ps while their writes kept about 100 ps.
# Where a memory's worst read slack (from its clock pin) is below
# eco_memory_read_ps and below its worst write slack, the driver of its
# clock pin takes the size of its family that gives the largest of the
# smaller of the two slacks, at the slow corner on extracted parasitics,
# with its reads' hold at the fast corner kept above the hold margin.
set eco_memory_read_ps 45
# Each slack is read before the next search, which frees the path ends of
# the one before. A memory without such a path reads as 1e6 ps.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}
proc memory_slacks {name} {
  set cell [get_cells $name]
  return [list [worst_slack -from $cell -path_delay max -corner slow] \
    [worst_slack -to $cell -path_delay max -corner slow] \
    [worst_slack -from $cell -path_delay min -corner fast]]
}
set memory_resized 0
if {[catch {
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lassign [memory_slacks $name] read write hold
    if {$read >= $eco_memory_read_ps || $read >= $write} continue
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set best [$driver getMaster]
    set best_score [expr {min($read, $write)}]
    set start [list $read $write]
    foreach master [larger_sizes $driver] {
      $driver swapMaster $master
      lassign [memory_slacks $name] read write hold
      if {$hold >= $hold_margin_ps && min($read, $write) > $best_score} {
        set best $master
        set best_score [expr {min($read, $write)}]
      }
    }
    $driver swapMaster $best
    lassign [memory_slacks $name] read write hold
    puts [format "ECO memory %s: clock driver %s is %s, read %.1f to %.1f ps, write %.1f to %.1f ps" \
      $name [$driver getName] [$best getName] [lindex $start 0] $read [lindex $start 1] $write]
    incr memory_resized
  }
} message]} {
  puts "ECO memory clock sizing stopped: $message"
}
puts "ECO memory clock drivers looked at: $memory_resized"


# The slow corner's parasitics go to final.spef for the SRAM path check.
proc write_final {} {
  global build_dir
  write_db $build_dir/9_eco.odb
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
}

# REPAIR
# The stage always repairs and routes again, even with nothing to mend: the
# fill was removed above, and the router's markers, if any, are cleared here.
puts "ECO violations before repair: [violations]"
# Sign-off's extraction read slews up to 20% above this extraction's on the
# first routed run (48 pins over 320 ps at SS where this saw none).
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct

# The route stage's SPEF has no wires for new and split nets (EST-0027):
# on the clean-checkout run of commit 81ae691, repair_design put a BUFx2
# repeater ahead of scan_out[2] whose net read no wire here, 41 ps of slew,
# and 347 ps in sign-off (SS). Placement estimates gave it 300 ps. So
# repair_design runs again on placement estimates for every net, with the
# same margins, and the SPEF is then read again for the timing repair.
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
read_eco_spef

repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# Cells that are unchanged are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins moved or changed lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $rewired_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets changed"
global_route -end_incremental


# Every signal net then loses its wires, and the router routes the whole
# block on the global route's guides (the incremental route's for the
# changed nets, the route stage's for the rest). A detailed route that kept
# the unchanged nets' wires stopped in its second iteration with DRT-1231
# (a pin without access point) on the pin of an unchanged flop, on two
# tries with different pins (runs/backend_signoff.rst); the full route of
# these guides is the one that ended with 0 markers at the route stage.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO $rerouted signal nets to route again"

# ROUTE AND FILL
filler_placement [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {string cat $cell [vt_tag $vt]}}]]
global_connect
check_supplies
check_placement -verbose -report_file_name [report_file 9_eco_check.rpt]
set_thread_count $::env(THREADS)
# A failure here fails the stage; make then keeps the routed database.
detailed_route -output_drc [report_file 9_eco_drc.rpt] -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1
set markers [expr {[file exists [report_file 9_eco_drc.rpt]] ? [llength [regexp -all -inline {violation type} [read [set handle [open [report_file 9_eco_drc.rpt]]]]]] : 0}]
puts "ECO $markers router markers"

global_connect
check_supplies
write_final

extract_for_corners $build_dir/final.spef
write_timing_report 9_eco.rpt
set handle [open [report_file 9_eco.rpt] a]
puts $handle "router_markers $markers"
if {![catch {port_arrivals [port_registers]} arrivals]} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $handle [format "port_flops %d" [llength $values]]
  puts $handle [format "port_flop_latency_ps %.1f %.1f %.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
} else {
  puts $handle "port_flops unmeasured: $arrivals"
}
puts $handle "cells [llength [$block getInsts]]"
close $handle
# Markers left are sign-off's routing check to report.
if {$markers > 0} {
  puts "ECO $markers router markers left, see [report_file 9_eco_drc.rpt]"
}
