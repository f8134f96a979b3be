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
# them, otherwise the route stage's extraction, and after each pass of the
# loop below the stage's own.
# The memory lead step below removes delay buffers, whose instances and
# nets the route stage's SPEF still names. Read again after that step, the
# SPEF would warn of each (STA-1648, STA-1650), and the flow takes a
# warning that a name matched nothing as an error. Those two warnings are
# suppressed on that read alone; the first read, before any edit, has them
# on and shows that the SPEF and the database agree.
set eco_removed_cells {}
proc read_eco_spef {{spef ""}} {
  global build_dir eco_removed_cells
  set quiet [expr {$spef eq "" && [llength $eco_removed_cells]}]
  if {$quiet} {
    puts "ECO: the route's SPEF is read again without STA-1648 and STA-1650, for the [llength $eco_removed_cells] delay buffers removed"
    suppress_message STA 1648
    suppress_message STA 1650
  }
  read_eco_spef_files $spef
  if {$quiet} {
    unsuppress_message STA 1648
    unsuppress_message STA 1650
  }
}
proc read_eco_spef_files {spef} {
  global build_dir
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } elseif {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/8_route.spef
    }
  }
}
file delete -force [report_file 9_eco.rpt]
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

# Each cell's place, master and nets, taken before every pass. Cells that
# differ are legalized and their nets routed again. The first record, with
# the route stage's fill, serves to explain the router's stops.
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
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

set routed_states [cell_states]
set before $routed_states
remove_fillers
global_route -start_incremental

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

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT. The tree splits its
# leaves on placement estimates; here the leaves whose flops read more than
# eco_clock_slew_ps at the slow corner on extracted parasitics are mended.
#
# The leaf's driver first: the narrowest larger master of its own family
# that brings every flop of the leaf under the limit. Only a leaf that no
# size mends is split. On clean-checkout run 10 (commit 1f6dc5c) the split
# alone put a BUFx4 below the tree stage's BUFx2 padding buffer that drove
# nine flops 40 um away (u_bist.g_linebuf[1].u_collar): the pad took 58 ps,
# the new buffer 57 ps at 91 ps of input slew, and those flops became the
# latest clk registers (468.2 ps at SS, the own tree check's limit 460).
# A leaf of the same kind in line buffer 5's collar was then so late that
# the port step fed it 82 ps earlier, and it became the earliest register.
# A larger driver mends the slew and takes delay out, where the split adds
# a stage.
proc leaf_flop_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
    set worst [expr {max($worst, [clock_pin_slew [$inst getName]/CLK])}]
  }
  return $worst
}

proc size_slow_leaf_drivers {limit_ps} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
    if {[clock_pin_slew [$inst getName]/CLK] <= $limit_ps} continue
    dict set nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  set sized 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    set start [$driver getMaster]
    if {![string match BUF* [$start getName]]} continue
    set before [leaf_flop_slew $net]
    set mended ""
    foreach master [larger_sizes $driver] {
      $driver swapMaster $master
      if {[leaf_flop_slew $net] <= $limit_ps} {
        set mended [$master getName]
        break
      }
    }
    if {$mended eq ""} {
      $driver swapMaster $start
      puts [format "ECO clock leaf %s: %.1f ps, no larger %s mends it" $name $before [$start getName]]
      continue
    }
    incr sized
    puts [format "ECO clock leaf %s: %.1f ps, driver %s %s now %s, %.1f ps" $name $before \
      [$driver getName] [$start getName] $mended [leaf_flop_slew $net]]
  }
  return $sized
}

set clock_leaf_buffers 0
set clock_leaf_drivers 0
if {[catch {
  set clock_leaf_drivers [size_slow_leaf_drivers $eco_clock_slew_ps]
  puts [format "ECO clock leaf drivers over %.0f ps: %d sized" $eco_clock_slew_ps $clock_leaf_drivers]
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
# chains count, since scan_in and scan_out have budgets on clk too, and so
# do the reset synchronizer's flops, since rst_n has a budget on clk: on the
# clean-checkout run of commit 2c734b3 the list left rst_n out, and the
# synchronizer's first flop was the one port register that sign-off found
# late (387.6 ps against its mean of 336.4 ps at SS).
proc port_registers {} {
  set regs {}
  set inputs [get_ports {in_valid in_eol in_eot in_data[*] out_ready rst_n scan_in[*]}]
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

# Sign-off measures each port flop against the mean latency of all the
# registers of its clock in the mode (10,620 of clk in func), not against
# the mean of the port flops. On the clean-checkout run of commit 15593db
# the port flops sat at 344 to 408 ps (their mean 376) against that mean
# of 337.4 ps, and 63 of 219 were more than 5% of the period after it:
# this step had balanced them on their own mean and delayed the early ones.
# The reference is taken with the functional mode's case analysis, which
# holds the BIST collars' registers off as sign-off's func mode does.
proc clock_reference {} {
  set held_ports [get_ports {test_mode scan_en}]
  set held_pins [get_pins {u_bist.select_q$_*/QN}]
  set_case_analysis 0 $held_ports
  set_case_analysis 1 $held_pins
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  unset_case_analysis $held_ports
  unset_case_analysis $held_pins
  set values {}
  dict for {pin corners} $latencies {
    lappend values [dict get $corners slow]
  }
  if {![llength $values]} { error "no clk register latency for the reference" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) * 1e12}]
}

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
  global branch_buffer branch_buffer_ps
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
  puts [format "ECO advanced %s by about %.1f ps from %s" $pin_name $advance_ps [$net getName]]
  return 1
}

set port_delays 0
set port_advances 0
set port_advance_index 0
if {[catch {
  set regs [port_registers]
  set window [expr {$port_skew_window_pct / 100.0 * $clock_period_ps}]

  # Late branches: the flops more than a window after the reference,
  # grouped by their ICG (or their leaf buffer when ungated), are moved
  # earlier by their mean lateness at that pin.
  set reference [clock_reference]
  puts [format "ECO port flops: reference %.1f ps, the mean of all clk registers in the functional mode" $reference]
  set arrivals [port_arrivals $regs]
  set late {}
  dict for {reg time} $arrivals {
    if {$time <= $reference + $window} continue
    set pin [branch_clock_pin $reg]
    if {$pin eq ""} continue
    dict lappend late $pin [expr {$time - $reference}]
  }
  dict for {pin lateness} $late {
    set advance [expr {[tcl::mathop::+ {*}$lateness] / double([llength $lateness])}]
    incr port_advances [advance_clock_pin $pin $advance port_advance_[incr port_advance_index]]
  }
  if {$port_advances} {
    global_connect
  }

  # Early flops: a delay buffer at the clock pins of each leaf net a round,
  # where flops lie more than a window before the reference.
  for {set round 0} {$round < $port_skew_rounds} {incr round} {
    set arrivals [port_arrivals $regs]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "ECO port flops round %d: %d of %d flops timed, %.1f to %.1f ps, mean %.1f, reference %.1f" $round \
      [dict size $arrivals] [llength $regs] $low $high $mean $reference]
    if {$high - $reference <= $window && $reference - $low <= $window} break
    set floor [expr {$reference - $window}]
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

# MEMORY CLOCK LEADS
# The tree stage sets each memory's clock lead (macro_clock_lead_ps on the
# mean of its functional launch registers) on placement estimates. On the
# clean-checkout run of commit af84fe9 the leads then moved by -37 to +38
# ps to the routed database, and 14 of 18 fell outside the window of the
# own tree check (macro_clock_lead_ps +/- macro_lead_tolerance_ps). Here,
# on extracted parasitics, a memory gets delay buffers added in front of
# its BUFx12 at the tap, or the tree stage's delay buffers there taken out
# again, its feed taken from a tree net one or two levels further up, and
# its tap and pin buffers other sizes, as set out below.
proc memory_lead {name} {
  set launch [lmap pin [memory_launch_pins $name] {get_property [get_pins $pin] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch])}]
  return [expr {$mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
}

# The delay buffer that drives a memory's BUFx12, or "".
proc memory_delay_ahead {buffer} {
  global macro_delay_buffer
  set net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $macro_delay_buffer
        && [regexp {^(macro_clock_delay|eco_memory_delay)_} [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Both corners count: the own tree check holds each lead to the window at
# SS and at FF. On run 8 (commit 9f56b6a) this step set the leads at SS
# alone, and the final layout read them at FF at 0.35 to 0.45 of those at
# SS, five below the window, since a memory's clock path and its launch
# registers' (other cells, other thresholds, other wire) scale differently
# between the corners. So the step reads each lead at both corners, as
# sign-off's budget script reads a clock arrival, chooses the number of
# delay buffers and the tree level of the feed (below), and where that
# leaves less than macro_lead_enough_ps at the worse corner tries the sizes
# of the buffer at the tap and the buffer at the pin (each buffer's own
# family, LVT), which move the two corners by different amounts, keeping
# the pair that leaves the worse corner deepest inside. A new size has the
# wire to the memory routed again, so sizes come last.
set macro_lead_enough_ps 6
set macro_tap_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_pin_sizes {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Late rising clock arrival at a pin in one corner (slow or fast), in ps
proc corner_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} { set found [expr {$time * 1e12}] }
  }
  if {$found eq ""} { error "no $corner arrival at $pin_name" }
  return $found
}
# Mean arrival at a memory's launch registers, slow and fast
proc memory_launch_means {name} {
  set pins [memory_launch_pins $name]
  set means {}
  foreach corner {slow fast} {
    set launch [lmap pin $pins {corner_arrival $pin $corner}]
    lappend means [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch])}]
  }
  return $means
}
# A memory's lead at the slow and the fast corner
proc memory_corner_leads {name {means ""}} {
  if {$means eq ""} { set means [memory_launch_means $name] }
  lassign $means slow fast
  return [list [expr {$slow - [corner_arrival $name/clk slow]}] [expr {$fast - [corner_arrival $name/clk fast]}]]
}
# The delay buffers in a chain ahead of a memory's BUFx12
proc memory_delays_ahead {driver} {
  set count 0
  set inst $driver
  while {[set delay [memory_delay_ahead $inst]] ne ""} {
    incr count
    set inst $delay
  }
  return $count
}
# The first cell of the chain at a memory's tap: the topmost delay buffer
# ahead of its BUFx12, or the BUFx12 itself.
proc memory_chain_head {driver} {
  set inst $driver
  while {[set delay [memory_delay_ahead $inst]] ne ""} {
    set inst $delay
  }
  return $inst
}

# The tree nets above a chain head's feed, up to two levels, each with the
# time it would gain at the slow and the fast corner: the head's input then
# takes the arrival at the input of the tree buffer that drives the level
# below. The tree stage puts a memory's BUFx12 at its tap net's driver, so
# the head's input lies beside that driver's input, and the arrival there
# stands for the one the head would get. Levels stop at a clock gate, a
# port or a cell that is not a buffer.
proc memory_feed_levels {head} {
  set pin_name [$head getName]/A
  set here_slow [corner_arrival $pin_name slow]
  set here_fast [corner_arrival $pin_name fast]
  set levels {}
  set net [[$head findITerm A] getNet]
  for {set level 1} {$level <= 2} {incr level} {
    if {[llength [$net getBTerms]]} break
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set up [$output getInst]
    if {![string match BUF* [[$up getMaster] getName]]} break
    set input [$up findITerm A]
    set up_pin [$up getName]/A
    set net [$input getNet]
    lappend levels [list $net [expr {$here_slow - [corner_arrival $up_pin slow]}] \
      [expr {$here_fast - [corner_arrival $up_pin fast]}] [$up getName]]
  }
  return $levels
}

# The worst distance inside the window over both corners
proc lead_margin {slow fast} {
  global macro_clock_lead_ps macro_lead_tolerance_ps
  set low [expr {$macro_clock_lead_ps - $macro_lead_tolerance_ps}]
  set high [expr {$macro_clock_lead_ps + $macro_lead_tolerance_ps}]
  return [tcl::mathfunc::min [expr {$slow - $low}] [expr {$high - $slow}] [expr {$fast - $low}] [expr {$high - $fast}]]
}

set memory_delays_added 0
set memory_delays_removed 0
set memory_sized 0
set memory_fed_higher 0
# The fast corner's delay step, as a share of the slow one's, measured on
# the tree stage's delay buffers at the memory taps
set macro_delay_fast_ratio ""
set ratios {}
foreach inst [$block getInsts] {
  if {![string match macro_clock_delay_* [$inst getName]]} continue
  set name [$inst getName]
  set slow [expr {[corner_arrival $name/Y slow] - [corner_arrival $name/A slow]}]
  set fast [expr {[corner_arrival $name/Y fast] - [corner_arrival $name/A fast]}]
  if {$slow > 0} { lappend ratios [expr {$fast / $slow}] }
}
if {![llength $ratios]} { error "ECO memory leads: no delay buffer at a memory tap to measure the step on" }
set macro_delay_fast_ratio [expr {[tcl::mathop::+ {*}$ratios] / double([llength $ratios])}]
puts [format "ECO memory delay step: %.1f ps at SS, %.2f of it at FF (%d buffers)" $macro_delay_step_ps $macro_delay_fast_ratio [llength $ratios]]
if {[catch {
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    # The memory's BUFx12 at the tap, through the buffers that the tree
    # stage's repair put on the wire to the pin
    set driver ""
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
      set up ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set up [$iterm getInst] }
      }
      if {$up eq "" || ![string match BUF* [[$up getMaster] getName]]} break
      if {[string match macro_clock_buffer_* [$up getName]]} {
        set driver $up
        break
      }
      set net [[$up findITerm A] getNet]
    }
    if {$driver eq ""} {
      puts "ECO memory lead $name: no tap buffer above the clock pin, left alone"
      continue
    }
    set index [string range [$driver getName] [string length macro_clock_buffer_] end]
    set means [memory_launch_means $name]
    lassign [memory_corner_leads $name $means] slow_lead fast_lead
    # Each delay buffer moves the lead by a step at each corner, and each
    # level up the tree by that level's gain. The number of delay buffers
    # added (or removed, down to the buffers there) and the level are the
    # pair that leaves the worse corner deepest inside the window; on a tie,
    # the fewest edits. On run 10 four line buffers (0, 2, 5 and 7) reached
    # this step with no delay buffer and their fast-corner leads at -3.0 to
    # 4.5 ps; larger tap and pin buffers gained them about 5 ps at FF, and
    # they stayed under the window. A level up gains a whole tree stage.
    # Moving the feed leaves the wire from the BUFx12 to the memory as it
    # was routed, where a new tap or pin size has it routed again: on run
    # 10 that wire to line buffer 1 went from M6 and M7 to M4 and M5 in the
    # ECO's route and read 26 ps later at SS than at the route stage.
    # The plans are costed by their edits (a delay buffer 1, a level 2,
    # since a level reroutes two tree nets): the cheapest plan that leaves
    # macro_lead_enough_ps at both corners, or else the deepest one, ties
    # going to the cheaper. A first version took the deepest plan alone and
    # fed all 18 memories from higher nets, 12 of them two levels up, for
    # a few picoseconds each (scratch run on run 10's routed database).
    set levels [concat [list [list "" 0.0 0.0 ""]] [memory_feed_levels [memory_chain_head $driver]]]
    set plans {}
    for {set level 0} {$level < [llength $levels]} {incr level} {
      lassign [lindex $levels $level] level_net gain_slow gain_fast
      for {set change [expr {-[memory_delays_ahead $driver]}]} {$change <= 3} {incr change} {
        set margin [lead_margin [expr {$slow_lead + $gain_slow - $change * $macro_delay_step_ps}] \
          [expr {$fast_lead + $gain_fast - $change * $macro_delay_step_ps * $macro_delay_fast_ratio}]]
        lappend plans [list $level $change [expr {abs($change) + 2 * $level}] $margin]
      }
    }
    set enough {}
    foreach plan $plans {
      if {[lindex $plan 3] >= $macro_lead_enough_ps} { lappend enough $plan }
    }
    if {[llength $enough]} {
      set plan [lindex [lsort -integer -index 2 [lsort -real -decreasing -index 3 $enough]] 0]
    } else {
      set deepest [tcl::mathfunc::max {*}[lmap plan $plans {lindex $plan 3}]]
      set near {}
      foreach plan $plans {
        if {[lindex $plan 3] > $deepest - 0.5} { lappend near $plan }
      }
      set plan [lindex [lsort -integer -index 2 [lsort -real -decreasing -index 3 $near]] 0]
    }
    lassign $plan best_level best_change
    set excess [expr {$best_change * $macro_delay_step_ps}]
    set count [expr {abs($best_change)}]
    set action kept
    if {!$count} {
    } elseif {$excess > 0} {
      lassign [$driver getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins [$driver getName]/A] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_memory_delay_${index}_$i -net_name eco_memory_delay_net_${index}_$i
        incr memory_delays_added
      }
      set action "$count delay buffers added"
    } else {
      set removed 0
      while {$removed < $count} {
        set delay [memory_delay_ahead $driver]
        if {$delay eq ""} break
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input
          }
        }
        lappend eco_removed_cells [$delay getName]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr removed
      }
      incr memory_delays_removed $removed
      set action "$removed of $count delay buffers removed"
    }
    # The timer reads the feed's new pin without wire and with the driver's
    # own slew, since the route's SPEF has no node for it: in a scratch run
    # on run 10's routed database it read -3.9 to +10.4 ps of gain at SS
    # and +0.5 to +8.3 ps at FF beyond the arrival at the tree buffer's
    # input beside it, on 12 memories. The gain is counted as expected, and
    # the readings after the move, sizes included, carry the difference.
    set offset_slow 0.0
    set offset_fast 0.0
    if {$best_level} {
      lassign [lindex $levels $best_level] level_net gain_slow gain_fast level_buffer
      lassign [memory_corner_leads $name $means] slow_ahead fast_ahead
      set head [memory_chain_head $driver]
      set input [$head findITerm A]
      set old_net [[$input getNet] getName]
      $input disconnect
      $input connect $level_net
      incr memory_fed_higher
      lassign [memory_corner_leads $name $means] slow_fed fast_fed
      set offset_slow [expr {$gain_slow - ($slow_fed - $slow_ahead)}]
      set offset_fast [expr {$gain_fast - ($fast_fed - $fast_ahead)}]
      append action [format ", fed %d level%s up from %s (input of %s) for %s, gain %.1f ps at SS and %.1f ps at FF (read %.1f and %.1f)" \
        $best_level [expr {$best_level > 1 ? "s" : ""}] [$level_net getName] $level_buffer $old_net $gain_slow $gain_fast \
        [expr {$slow_fed - $slow_ahead}] [expr {$fast_fed - $fast_ahead}]]
    }
    set predicted_slow [expr {$slow_lead + [lindex $levels $best_level 1] - $best_change * $macro_delay_step_ps}]
    set predicted_fast [expr {$fast_lead + [lindex $levels $best_level 2] - $best_change * $macro_delay_step_ps * $macro_delay_fast_ratio}]
    append action [format ", expected %.1f and %.1f ps" $predicted_slow $predicted_fast]
    lassign [memory_corner_leads $name $means] slow_now fast_now
    set slow_now [expr {$slow_now + $offset_slow}]
    set fast_now [expr {$fast_now + $offset_fast}]
    set margin [lead_margin $slow_now $fast_now]
    set pin_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$pin_buffer getMaster] getName]]} {
      puts "ECO memory lead $name: [$pin_buffer getName] at the clock pin is no buffer, sizes left alone"
    } elseif {$margin < $macro_lead_enough_ps} {
      set tap_buffer $driver
      set best [list [[$tap_buffer getMaster] getName] [[$pin_buffer getMaster] getName]]
      set start $best
      set best_margin $margin
      foreach tap_size $macro_tap_sizes {
        $tap_buffer swapMaster [[ord::get_db] findMaster $tap_size]
        foreach pin_size $macro_pin_sizes {
          $pin_buffer swapMaster [[ord::get_db] findMaster $pin_size]
          lassign [memory_corner_leads $name $means] slow_trial fast_trial
          set trial [lead_margin [expr {$slow_trial + $offset_slow}] [expr {$fast_trial + $offset_fast}]]
          if {$trial > $best_margin + 0.5} {
            set best [list $tap_size $pin_size]
            set best_margin $trial
          }
        }
      }
      $tap_buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      $pin_buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      if {$best ne $start} {
        incr memory_sized
        append action ", tap and pin buffers [join $start /] now [join $best /]"
      }
      lassign [memory_corner_leads $name $means] slow_now fast_now
      set slow_now [expr {$slow_now + $offset_slow}]
      set fast_now [expr {$fast_now + $offset_fast}]
    }
    puts [format "ECO memory lead %s: %.1f ps at SS, %.1f ps at FF, %s, now %.1f and %.1f ps (before routing)" \
      $name $slow_lead $fast_lead $action $slow_now $fast_now]
  }
} message]} {
  puts "ECO memory lead correction stopped: $message"
}
puts "ECO memory leads: $memory_delays_added delay buffers added, $memory_delays_removed removed, $memory_fed_higher fed from higher tree nets, $memory_sized memories with other tap or pin buffers"
if {$memory_delays_added || $memory_delays_removed || $memory_sized || $memory_fed_higher} {
  global_connect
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

# PORT BUDGETS
# The port budgets count from the clock tree (at_mean_arrival), as the SDC
# finds it when it is read. After the clock edits above they are read
# again, so that the repairs below meet the budgets that sign-off computes
# on the final netlist. Read once at the start only, the clean-checkout run
# of commit 18ee9a6 passed its own timing, and sign-off found hold misses of
# up to 22 ps at SS from scan_in onto chain heads whose clock pins the port
# flop step had delayed.
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]


# NETS TO ROUTE AGAIN
# The nets of every cell that was added, removed, moved, resized or rewired
# since the record, by name (some are gone).
proc changed_nets {before} {
  set nets {}
  set rewired {}
  set removed {}
  set now [cell_states]
  dict for {name state} $now {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach {pin net} [lindex $state 3] { dict set nets $net 1 }
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      foreach {pin net} [lindex $old 3] { dict set nets $net 1 }
      if {[lrange $old 0 2] eq [lrange $state 0 2]} { lappend rewired $name }
    }
  }
  dict for {name state} $before {
    if {[dict exists $now $name]} continue
    foreach {pin net} [lindex $state 3] { dict set nets $net 1 }
    if {[llength [lindex $state 3]]} { lappend removed $name }
  }
  # Cells that kept place and master but changed nets, and removed cells:
  # their nets' wires would otherwise stay.
  puts "ECO cells rewired in place: [llength $rewired] [lrange $rewired 0 4]"
  puts "ECO cells removed: [llength $removed] [lrange $removed 0 4]"
  return [dict keys $nets]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# LEGALIZATION
# Cells that kept their place and master are locked, so that only new and
# resized cells move.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lrange [dict get $before $name] 0 2] ne [lrange [cell_state $inst] 0 2]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# HOLD DELAY CELLS
# Endpoints that repair_timing leaves under the hold margin (RSZ-0064) get a
# delay cell right at their D or SI pin, the smallest that meets the margin
# and keeps setup at the pin. The HB cells are barred by the flow's dont-use
# list (*xp*) and are freed only for this. insert_buffer crashes unless it is
# given both the cell and the net name.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_delay_limit 20
set hold_delay_index 0

proc insert_hold_delays {} {
  global hold_delay_cells hold_delay_limit hold_delay_index hold_margin_ps eco_setup_margin_ps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin_ps -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {![regexp {/(D|SI)$} $name] || [dict exists $ends $name]} continue
    dict set ends $name [get_property $path slack]
  }
  set ends [lrange [lsort -real -stride 2 -index 1 $ends] 0 [expr {2 * $hold_delay_limit - 1}]]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  set added 0
  foreach {name start} $ends {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set buffer_name eco_hold_delay_[incr hold_delay_index]
    insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne [lindex $hold_delay_cells 0]} {
      error "insert_buffer left no [lindex $hold_delay_cells 0] ahead of $name"
    }
    set buffer_name [$buffer getName]
    set chosen ""
    set best ""
    set best_score -1e9
    foreach cell $hold_delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set hold [worst_slack -to $pin -path_delay min]
      set setup [worst_slack -to $pin -path_delay max]
      if {$hold >= $hold_margin_ps && $setup >= $eco_setup_margin_ps} {
        set chosen $cell
        break
      }
      set score [expr {min($hold - $hold_margin_ps, $setup - $eco_setup_margin_ps)}]
      if {$score > $best_score} {
        set best $cell
        set best_score $score
      }
    }
    if {$chosen eq ""} { set chosen $best }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    puts [format "ECO hold delay %s at %s: %s, hold %.1f to %.1f ps, setup %.1f ps" $buffer_name $name $chosen \
      $start [worst_slack -to $pin -path_delay min] [worst_slack -to $pin -path_delay max]]
    incr added
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  return $added
}

# ROUTER STOPS
# The cell of each pin that the router found no access point for, and its
# neighbours within a micron in its own and the adjacent rows, against the
# routed database and the pass's record.
proc explain_access {iterm routed before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set reach [expr {$dbu}]
  set row [expr {round($::row_height * $dbu)}]
  set lines {}
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
    if {[$near yMax] < [$box yMin] - $row || [$near yMin] > [$box yMax] + $row} continue
    set name [$other getName]
    set state [cell_state $other]
    set master [lindex $state 2]
    if {![dict exists $routed $name]} {
      set history new
    } elseif {[lrange [dict get $routed $name] 0 2] ne [lrange $state 0 2]} {
      lassign [dict get $routed $name] location orient old
      set history "was $old at $location"
    } else {
      set history unchanged
    }
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      append history ", changed in this pass"
    }
    lappend lines [format "  %s %s at %s: %s" $name $master [$other getLocation] $history]
  }
  return [join $lines \n]
}

# The router met DRT-1231 (a pin without an access point) on pins of
# unchanged flops in earlier versions of this stage. Each such pin's net
# loses its wires too and the router starts again, up to route_tries times.
# On the clean-checkout run of commit af84fe9 the incremental route stopped
# so twice on neighbouring SI pins, 30 minutes into each try, and where it
# went through it took as long as a full route. So the stage routes the
# whole block on the guides at once.
set route_tries 0
proc route_incremental {pass routed before} {
  global route_end_iteration route_tries
  set block [ord::get_db_block]
  for {set try 1} {$try <= $route_tries} {incr try} {
    file delete -force [report_file 9_eco_drc.rpt]
    set status [catch {
      tee -variable route_log [list detailed_route -output_drc [report_file 9_eco_drc.rpt] \
        -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1]
    } message]
    if {!$status} { return $try }
    set stops [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log]
    if {![llength $stops]} { error $message }
    set nets {}
    foreach line $stops {
      puts "ECO pass $pass route try $try stopped: $line"
      foreach word [split $line " "] {
        set word [string trimright $word ".,:;"]
        set iterm [$block findITerm $word]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        puts "ECO DRT-1231 pin $word, net [expr {$net eq "NULL" ? "none" : [$net getName]}]:"
        puts [explain_access $iterm $routed $before]
        if {$net ne "NULL"} { lappend nets [$net getName] }
      }
    }
    if {![llength $nets]} { error "DRT-1231 on pins not found in the database: $stops" }
    puts "ECO pass $pass: [destroy_wires $nets] nets around the stop lose their wires"
  }
  return 0
}

# EXTRACTION
# Extraction drops the router's patches from the database it runs on (the
# router met 2,069,615 markers on such a database and crashed), and the
# next pass routes on this one. So each pass's database is extracted in a
# session of its own, with the rules of extract_for_corners, and read here.
set flow_dir [file normalize [file dirname [info script]]]
proc extract_pass {pass} {
  global build_dir flow_dir
  set odb $build_dir/9_eco_pass$pass.odb
  set spef $build_dir/9_eco_pass$pass.spef
  write_db $odb
  set script $build_dir/9_eco_extract.tcl
  set handle [open $script w]
  puts $handle "source $flow_dir/backend.tcl"
  puts $handle "read_db $odb"
  puts $handle "extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  exec openroad -no_init -exit -threads $::env(THREADS) $script >& $build_dir/logs/9_eco_extract_pass$pass.log
  if {![file exists $spef]} { error "extraction of pass $pass wrote no $spef" }
  read_eco_spef $spef
  file delete $odb
  return $spef
}

# A repair that stops with GRT-0703 (a net edited since the incremental
# global route began has a pin off its route) is tried once more after the
# incremental route is closed and opened again, which routes the edited
# nets. On the clean-checkout run of commit 410103d the first setup repair
# stopped so, after 66 clock leaf buffers and 9 port delay buffers. A repair
# that stops twice is left out of the pass, and the pass's timing says what
# remains.
proc guarded_repair {args} {
  for {set try 1} {$try <= 2} {incr try} {
    if {![catch {uplevel #0 $args} message]} { return 1 }
    puts "ECO [lrange $args 0 1] stopped: $message"
    if {![string match *GRT-0703* $message]} { error $message }
    global_route -end_incremental
    global_route -start_incremental
  }
  return 0
}

# REPAIR, ROUTE AND TIME
# Up to eco_passes passes, each on the parasitics of the one before: repair,
# legalize, route the changed nets, extract and time. The stage always makes
# its first pass, even with nothing to mend, since the fill was removed.
set eco_passes 3
set_thread_count $::env(THREADS)
set fill_masters [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {string cat $cell [vt_tag $vt]}}]]
set hold_delays 0
set pass_lines {}

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set pass_start [clock seconds]
  if {$pass > 1} {
    set before [cell_states]
    remove_fillers
    global_route -start_incremental
  }
  puts "ECO pass $pass violations before repair: [violations]"

  # Sign-off's extraction read slews up to 20% above this extraction's on
  # the first routed run (48 pins over 320 ps at SS where this saw none).
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct

  # The route stage's SPEF has no wires for nets that the first pass
  # creates (EST-0027). On the clean-checkout run of commit 81ae691 a
  # repeater ahead of scan_out[2] read 41 ps of slew here and 347 ps in
  # sign-off (SS). The first pass therefore repairs slew again on placement
  # estimates before the timing repair.
  if {$pass == 1} {
    estimate_parasitics -placement
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_cap_margin_pct
    read_eco_spef
  }

  guarded_repair repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $repair_passes -skip_last_gasp
  guarded_repair repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
  if {[catch {insert_hold_delays} added]} {
    puts "ECO pass $pass: hold delay cells stopped: $added"
    if {![string match *GRT-0703* $added]} { error $added }
    set added 0
  }
  incr hold_delays $added
  puts "ECO pass $pass: $added hold delay cells"

  legalize $before
  set nets [changed_nets $before]
  set destroyed [destroy_wires $nets]
  puts "ECO pass $pass: [llength $nets] nets changed, $destroyed lose their wires"
  global_route -end_incremental

  filler_placement $fill_masters
  global_connect
  check_supplies
  check_placement -verbose -report_file_name [report_file 9_eco_check.rpt]

  set route_start [clock seconds]
  set tries [route_incremental $pass $routed_states $before]
  if {!$tries} {
    # Every signal net loses its wires, and the whole block is routed on
    # the guides as at the route stage.
    set all {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend all [$net getName] }
    }
    puts "ECO pass $pass: incremental route gave up, [destroy_wires $all] nets routed again"
    file delete -force [report_file 9_eco_drc.rpt]
    detailed_route -output_drc [report_file 9_eco_drc.rpt] -droute_end_iter $route_end_iteration \
      -drc_report_iter_step 5 -verbose 1
  }
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
  set markers 0
  if {[file exists [report_file 9_eco_drc.rpt]]} {
    set handle [open [report_file 9_eco_drc.rpt]]
    set markers [llength [regexp -all -inline {violation type} [read $handle]]]
    close $handle
  }
  global_connect
  check_supplies

  set spef [extract_pass $pass]
  write_timing_report 9_eco_pass$pass.rpt
  set left [violations]
  lappend pass_lines [format "pass %d: %d nets changed, %d hold delay cells, route %.1f min (tries %d), %d router markers, %d violations left, %.1f min" \
    $pass [llength $nets] $added $route_minutes $tries $markers $left [expr {([clock seconds] - $pass_start) / 60.0}]]
  puts "ECO [lindex $pass_lines end]"
  if {!$left} break
}
set passes [expr {min($pass, $eco_passes)}]

# DANGLING CELLS
# A repair that stops in the middle of a move can leave a cell with no pin
# connected (hold12975, an HB4xp67, on the clean-checkout run of commit
# 18ee9a6, which sign-off's structure check found undriven). Such cells go,
# and fill takes their place.
set dangling 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set signal_pins 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[$iterm getNet] ne "NULL"} {
      set connected 1
      break
    }
  }
  if {$signal_pins && !$connected} {
    puts "ECO dangling cell removed: [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr dangling
  }
}
if {$dangling} {
  filler_placement $fill_masters
  global_connect
}

# WRITE
# The slow corner's parasitics go to final.spef for the SRAM path check.
write_db $build_dir/9_eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $spef $build_dir/final.spef

# REPORT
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
# Added and removed against the routed database, fill left out
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $routed_states [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} { incr added }
}
set removed 0
dict for {name state} $routed_states {
  if {[lindex $state 2] ni $fill_masters && [$block findInst $name] eq "NULL"} { incr removed }
}
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "hold_delay_cells $hold_delays"
puts $handle "dangling_cells_removed $dangling"
puts $handle "passes $passes"
foreach line $pass_lines {
  puts $handle "# $line"
}
set left [violations]
if {$left} {
  puts $handle "FAIL $left setup, hold, slew or capacitance violations left after $passes passes"
} else {
  puts $handle "PASS no setup, hold, slew or capacitance violation after $passes passes"
}
close $handle
# Markers left are sign-off's routing check to report.
if {$markers > 0} {
  puts "ECO $markers router markers left, see [report_file 9_eco_drc.rpt]"
}
if {$left} {
  puts "ECO FAIL: $left setup, hold, slew or capacitance violations left after $passes passes, see [report_file 9_eco.rpt]"
  exit 1
}
