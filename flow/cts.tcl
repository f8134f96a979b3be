source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_leaf.tcl]

read_corner_libraries
read_db $build_dir/6_stitch.odb
read_constraints
read_scan_constraints
set_flow_rc
set_flow_dont_use
free_hold_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

# The platform prices clock wire at 51 ohm/um. The tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEGAL POSITIONS
# Each step below measures arrivals on cells that stand where they will
# stay. The tree builder, the branch and memory steps place their buffers
# over other cells, and the legalizer at the end of this stage moved some
# gates and their delay buffers by up to 17 um: on the stage's own database
# of commit d7f6e77 the two beat gates of the transpose unit, ICGx1 cells
# then driving a BUFx16f 17 um away at 84 ps of slew, came 37 ps earlier
# after the last legalization than when the memories' leads were set on
# them (400.3 against 362.9 ps, placement estimates, slow corner), and the
# transposes' leads at global route read -10.1 to 21.0 ps (one 47.8). With
# a legalization after each step (a scratch run on the same stitched
# database, which also had repeaters on the memory wires, since dropped),
# the last one moved the branch means by -1.1 to -3.6 ps (-10.0 on the
# azimuth gate's 3,981 flops), and the transposes' leads at global route
# read 31.7 to 60.8 ps.
proc legalize_tree {} {
  detailed_placement
  estimate_parasitics -placement
}

# CHAIN LOADS
# The chains put an SI pin on every QN net and long port wires on scan_in and scan_out.
estimate_parasitics -placement
repair_design

# MACRO CLOCK PINS
# The tree builder would give the 18 memories a tree of their own. They are
# taken off clk here and hung on the register tree afterwards.
set macro_clock_pins {}
foreach entry [flow_macros] {
  set iterm [[lindex $entry 2] findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "[[lindex $entry 2] getName]/clk is not connected"
  }
  lappend macro_clock_pins $iterm
  $iterm disconnect
}

# CLOCK TREE
# The builder's own clustering gave 117 ps of skew on clk. Sink clustering at
# 20 flops and 40 um gave 313 ps. The builder hangs the gates on a tree of
# their own and then pads the trunk ahead of the registers and the branches
# with chains of delay buffers, up to the latest gated branch (490 ps of
# insertion on the first routed runs). Those chains are taken out again
# below, and the branches are balanced at their own roots instead. With
# -no_insertion_delay the gates became leaves of the register tree, six
# levels down, and every branch came 100 to 250 ps late.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets

# TRUNK PADDING
set trunk_delays 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr trunk_delays
}
puts "CTS trunk delay buffers removed: $trunk_delays"

# LARGE BRANCHES
# A gate over more than large_branch_sinks flops drives its branch's root
# buffer through a stronger cell. ICGx1 took 60 ps there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks 0
  set pending [list $gated]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        # the builder's dummy loads have no output net
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        incr sinks
      }
    }
  }
  if {$sinks > $large_branch_sinks} {
    $inst swapMaster [$db findMaster $large_gate_master]
    puts "CTS [$inst getName]: $sinks flops, now $large_gate_master"
  }
}

set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow corner, late, rising
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# LEAF SLEW
lassign [split_slow_leaves $leaf_slew_limit_ps $leaf_group_um $leaf_buffer leaf_buffer_] leaf_nets leaf_buffers
puts [format "CTS leaf slew: %d nets over %.0f ps, %d buffers" $leaf_nets $leaf_slew_limit_ps $leaf_buffers]
legalize_tree

# TAPS
# Nets of the ungated clk tree, each with its driver's output and place
set clock_net [[$block findBTerm clk] getNet]
set taps {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend pending [$output getNet]
    set box [$inst getBBox]
    lappend taps [list [$output getNet] [$inst getName]/Y \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
puts "CTS [llength $taps] tap nets on the ungated clk tree"

# BRANCHES
# Each register's branch is the nearest ICG above it, or the clock port.
proc clock_branch {net} {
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set branch_sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend branch_sinks [clock_branch [[$inst findITerm CLK] getNet]] [$inst getName]/CLK
}

proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# LATE BRANCHES
# A gated branch whose flops come late on the mean of the ungated flops gets
# its gate fed from an earlier tap of the ungated tree, through a buffer of
# its own at the tap that drives the wire to the gate.
proc clock_tap_for {taps latest x y} {
  set best ""
  set best_distance inf
  set earliest ""
  foreach tap $taps {
    lassign $tap net driver tx ty
    set time [arrival $driver]
    if {$earliest eq "" || $time < [lindex $earliest 4]} {
      set earliest [list {*}$tap $time]
    }
    if {$time > $latest} continue
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tap
    }
  }
  if {$best eq ""} {
    return [lrange $earliest 0 3]
  }
  return $best
}

proc branch_means {branch_sinks} {
  set means {}
  dict for {branch pins} $branch_sinks {
    if {$branch eq "ring_clk"} continue
    dict set means $branch [branch_mean $pins]
  }
  return $means
}

set means [branch_means $branch_sinks]
set reference [dict get $means clk]
set advanced 0
dict for {branch mean} $means {
  if {$branch eq "clk"} continue
  set late [expr {$mean - $reference}]
  if {$late < $branch_advance_min_ps} continue
  set gate [$block findInst $branch]
  set gate_clock [$gate findITerm CLK]
  set latest [expr {[arrival $branch/CLK] - $late - $branch_buffer_ps}]
  lassign [$gate getLocation] gx gy
  set gx [expr {$gx / double($dbu)}]
  set gy [expr {$gy / double($dbu)}]
  set tap [clock_tap_for $taps $latest $gx $gy]
  set buffer [odb::dbInst_create $block [$db findMaster $branch_buffer] branch_advance_$advanced]
  $buffer setLocation [expr {round([lindex $tap 2] * $dbu)}] [expr {round([lindex $tap 3] * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $tap 0]
  set feed [odb::dbNet_create $block branch_advance_net_$advanced]
  [$buffer findITerm Y] connect $feed
  $gate_clock disconnect
  $gate_clock connect $feed
  puts [format "CTS late branch %s: %.1f ps after the ungated mean, gate fed from %s" $branch $late [lindex $tap 1]]
  incr advanced
}
if {$advanced} {
  global_connect
  legalize_tree
}

# BRANCH BALANCE
# Every branch is brought to the latest branch mean by delay buffers at its
# own root: the gate's clock pin for a gated branch, and for the ungated
# registers each leaf net, so that their spread narrows too. The first round
# inserts the whole estimated delay, the later ones correct by one buffer.
proc ungated_leaves {pins} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin $pins {
    dict lappend leaves [[[$block findITerm $pin] getNet] getName] $pin
  }
  return $leaves
}

# An ungated leaf's delay buffers stand ahead of its driver, each driving
# one buffer input, as at the memory taps, so that each takes the step that
# the rounds assume. Placed at the leaf's loads, the first BUFx2 drove the
# leaf's wire and flops: 52.1 ps at SS on the tree stage of the clean-checkout
# run 7 (67 such buffers, placement estimates), against the 30 ps step, and
# the ungated registers ended 21.1 ps behind the gated ones (397.5 against
# 418.6 ps). A leaf whose net also feeds other cells keeps its buffers at the
# flops, and a driver that is not a buffer too.
proc leaf_delay_loads {net pins driver} {
  set block [ord::get_db_block]
  set inputs 0
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  if {$inputs == [llength $pins] && [string match BUF* [[$driver getMaster] getName]]} {
    return [get_pins [$driver getName]/A]
  }
  return [pins_of $pins]
}

set means [branch_means $branch_sinks]
set target [tcl::mathfunc::max {*}[dict values $means]]
set branch_delays 0
for {set round 0} {$round < $branch_delay_rounds} {incr round} {
  set added 0
  set roots {}
  dict for {branch mean} $means {
    if {$branch eq "clk"} continue
    set gate [$block findInst $branch]
    dict set roots $branch [list [get_pins $branch/CLK] $mean [$gate getLocation]]
  }
  dict for {net pins} [ungated_leaves [dict get $branch_sinks clk]] {
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    dict set roots $net [list [leaf_delay_loads $net $pins $driver] [branch_mean $pins] [$driver getLocation]]
  }
  dict for {root entry} $roots {
    lassign $entry loads mean location
    set early [expr {$target - $mean}]
    if {$early < $branch_delay_step_ps / 2.0} continue
    set count [expr {$round ? 1 : max(1, int($early / $branch_delay_step_ps + 0.5))}]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      incr branch_delays
      insert_buffer -buffer_cell $branch_delay_buffer -load_pins $loads -location $location \
        -buffer_name branch_delay_$branch_delays -net_name branch_delay_net_$branch_delays
    }
    incr added $count
  }
  puts [format "CTS balance round %d: target %.1f ps, %d buffers" $round $target $added]
  if {!$added} break
  legalize_tree
  set means [branch_means $branch_sinks]
}

# MACRO TAPS
# Each memory gets a buffer of its own, placed at the nearest net of the
# ungated clk tree that is early enough, which drives the wire to a second
# buffer at the pin.
# Delay buffers are then added in front of the pin until it leads the mean
# arrival at the registers that launch its inputs by macro_clock_lead_ps.

set macros {}
set index 0
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  set name [$macro getName]
  set launch [lmap pin_name [memory_launch_pins $name] {arrival $pin_name}]
  set launch_mean [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch])}]
  set target [expr {$launch_mean - $macro_clock_lead_ps}]

  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance inf
  set earliest ""
  foreach tap $taps {
    lassign $tap net driver x y
    set time [arrival $driver]
    if {$earliest eq "" || $time < [arrival [lindex $earliest 1]]} {
      set earliest $tap
    }
    if {$time > $target - $macro_branch_ps} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tap
    }
  }
  if {$best eq ""} {
    set best $earliest
  }

  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] macro_clock_buffer_$index]
  $buffer setLocation [expr {round([lindex $best 2] * $dbu)}] [expr {round([lindex $best 3] * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 0]
  set branch [odb::dbNet_create $block macro_clock_$index]
  [$buffer findITerm Y] connect $branch
  # A buffer at the pin drives the pin's 25 fF, so that the long wire from
  # the tap ends on one buffer input. Driven from the tap alone, the pins
  # read up to 287 ps of slew at SS on global-route parasitics.
  set pin_buffer [odb::dbInst_create $block [$db findMaster $macro_pin_buffer] macro_pin_buffer_$index]
  $pin_buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $pin_buffer setPlacementStatus PLACED
  [$pin_buffer findITerm A] connect $branch
  set pin_net [odb::dbNet_create $block macro_pin_clock_$index]
  [$pin_buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  puts [format "CTS %s from %s, target %.1f ps" $name [lindex $best 1] $target]
  lappend macros [list $name $launch_mean $pin_x $pin_y $index [llength $launch]]
  incr index
}
global_connect
estimate_parasitics -placement
repair_clock_nets
legalize_tree

# A memory whose clock still trails its target (a long wire from a far tap)
# is moved to a tap that is earlier by the branch delay just measured. The
# buffers that repair_clock_nets put on the old wire are removed, and the
# new wire is repaired again.
set tap_drivers {}
foreach tap $taps {
  dict set tap_drivers [[lindex $tap 0] getName] [lindex $tap 1]
}

proc tap_above {net} {
  global tap_drivers
  while {1} {
    if {[dict exists $tap_drivers [$net getName]]} {
      return [list [$net getName] [dict get $tap_drivers [$net getName]]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

proc remove_unloaded {net} {
  global tap_drivers
  while {![dict exists $tap_drivers [$net getName]] && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} return
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

for {set round 0} {$round < $macro_retap_rounds} {incr round} {
  set moved 0
  foreach entry $macros {
    lassign $entry name launch_mean pin_x pin_y index
    set clock [arrival $name/clk]
    if {$launch_mean - $clock >= $macro_clock_lead_ps - $macro_delay_step_ps / 2.0} continue
    set buffer_input [[$block findInst macro_clock_buffer_$index] findITerm A]
    set feed [$buffer_input getNet]
    set above [tap_above $feed]
    if {$above eq ""} {
      puts "CTS retap $name: no tap above [$feed getName]"
      continue
    }
    lassign $above tap_net tap_driver
    set branch [expr {$clock - [arrival $tap_driver]}]
    set latest [expr {$launch_mean - $macro_clock_lead_ps - $branch}]
    set tap [clock_tap_for $taps $latest $pin_x $pin_y]
    if {[[lindex $tap 0] getName] eq $tap_net} continue
    $buffer_input disconnect
    $buffer_input connect [lindex $tap 0]
    [$buffer_input getInst] setLocation [expr {round([lindex $tap 2] * $dbu)}] [expr {round([lindex $tap 3] * $dbu)}]
    remove_unloaded $feed
    puts [format "CTS retap %s: %.1f ps late, branch %.1f ps, now from %s" $name \
      [expr {$clock - ($launch_mean - $macro_clock_lead_ps)}] $branch [lindex $tap 1]]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
  repair_clock_nets
  legalize_tree
}

# Delay buffers bring each memory's lead back to macro_clock_lead_ps. They
# stand at the tap, in front of the memory's BUFx12, so that each drives one
# buffer input, the BUFx12 the wire and the buffer at the pin the pin. On
# the clean-checkout run of commit af84fe9 they stood at the pin instead:
# the last one took 98 to 142 ps into the pin at 194 ps of slew (placement
# estimates), and the leads moved by -37 to +38 ps from the tree stage to
# the routed database. The first round inserts the estimated delay rounded
# down, the later ones add one.
for {set round 0} {$round < $macro_delay_rounds} {incr round} {
  set added 0
  foreach entry $macros {
    lassign $entry name launch_mean pin_x pin_y index
    set excess [expr {$launch_mean - [arrival $name/clk] - $macro_clock_lead_ps}]
    if {$excess < $macro_delay_step_ps / 2.0} continue
    set count [expr {$round ? 1 : max(1, int($excess / $macro_delay_step_ps))}]
    set buffer [$block findInst macro_clock_buffer_$index]
    lassign [$buffer getLocation] buffer_x buffer_y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins macro_clock_buffer_$index/A] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
        -buffer_name macro_clock_delay_${index}_${round}_$i \
        -net_name macro_clock_delay_net_${index}_${round}_$i
    }
    incr added $count
  }
  puts "CTS delay round $round: $added buffers"
  if {!$added} break
  legalize_tree
}
global_connect
set macro_rows [lmap entry $macros {list [lindex $entry 0] [lindex $entry 5] [lindex $entry 1] ""}]

# TREE REPORT
# Latency of every register clock pin at the slow corner, by clock and branch
proc clock_root_net {net} {
  set gated 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none $gated] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# Clock pins of the clk flops on port paths, scan ports included
proc port_register_clock_pins {} {
  set regs {}
  set inputs [get_ports {in_valid in_eol in_eot in_data[*] out_ready scan_in[*]}]
  set outputs [get_ports {in_ready out_valid out_eol out_eot out_data[*] bist_done bist_fail scan_out[*]}]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[regexp {^(.*)/(D|SI)$} [get_full_name $pin] -> reg]} { dict set regs $reg/CLK 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> reg]} { dict set regs $reg/CLK 1 }
  }
  return [dict keys $regs]
}

proc write_tree_report {name macro_rows} {
  global block
  set latencies {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DLL)} $master]} continue
    set iterm [$inst findITerm CLK]
    lassign [clock_root_net [$iterm getNet]] clock gated
    set value [arrival [$inst getName]/CLK]
    dict lappend latencies $clock $value
    dict lappend latencies "$clock [expr {$gated ? "gated" : "ungated"}]" $value
  }
  foreach pin [port_register_clock_pins] {
    set clock [lindex [clock_root_net [[$block findITerm [string map {[ \\[ ] \\]} $pin]] getNet]] 0]
    dict lappend latencies "$clock ports" [arrival $pin]
  }
  set handle [open [report_file $name] w]
  puts $handle [format "%-16s %7s %9s %9s %9s %9s" group sinks min_ps mean_ps max_ps skew_ps]
  dict for {group values} $latencies {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $handle [format "%-16s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  puts $handle ""
  puts $handle [format "%-52s %8s %10s %10s %8s" macro launches launch_ps clock_ps lead_ps]
  foreach row $macro_rows {
    lassign $row macro count launch_mean tap
    set clock [arrival $macro/clk]
    puts $handle [format "%-52s %8d %10.1f %10.1f %8.1f" $macro $count $launch_mean $clock [expr {$launch_mean - $clock}]]
  }
  close $handle
  set handle [open [report_file $name]]
  puts [read $handle]
  close $handle
}

write_tree_report 7_cts_tree_before_repair.rpt $macro_rows
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# REPAIR
# Slow and fast corners together, setup first, then hold with a margin.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_passes $repair_passes -skip_last_gasp
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "CTS hold buffers: $hold_buffers"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 7_cts_check.rpt]
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
write_tree_report 7_cts_tree.rpt $macro_rows
write_timing_report 7_cts.rpt
set handle [open [report_file 7_cts.rpt] a]
puts $handle "hold_buffers $hold_buffers"
puts $handle "cells [llength [$block getInsts]]"
close $handle
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [report_file 7_cts_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [report_file 7_cts_hold_paths.rpt]
report_design_area
report_cell_usage

write_db $build_dir/7_cts.odb
