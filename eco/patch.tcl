source [file join [file dirname [info script]] .. flow backend.tcl]

set eco_dir [file normalize [file dirname [info script]]]
set base_dir $::env(ECO_BASE)
set eco_build $::env(ECO_BUILD)
set patch_netlist $::env(ECO_PATCH)
set taps_file [expr {[info exists ::env(ECO_TAPS)] ? $::env(ECO_TAPS) : "$eco_dir/taps.tcl"}]

read_corner_libraries
read_db $base_dir/final.odb
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}

# FILLERS
# Fill and decap come out for the patch's placement. The base's own fill
# goes back wherever no new cell took its sites (BASE FILL below), because
# decap has M1 shapes and the base's wires were routed around it. The
# incremental global route starts on the base's routes, so that it tracks
# every net that the patch touches.
source [file join $eco_dir fill.tcl]
source [file join $eco_dir keepout.tcl]
set base_fill [fill_record]
remove_fillers
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $route_layer_adjustment
global_route -start_incremental

# PATCH NETLIST
# The patch is Yosys' structural Verilog: ports, wires, one cell a statement.
proc read_patch {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {module\s+(\S+)\s*\(} $text -> module]} {
    error "$path holds no module"
  }
  set ports {}
  foreach {all direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    set bits [list $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set bits {}
      for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
      }
    }
    foreach bit $bits {
      dict set ports $bit $direction
    }
  }
  set cells {}
  foreach {all master name body} [regexp -all -inline {\n\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
      dict set pins $pin [string trimleft [string trim $net] "\\"]
    }
    lappend cells [list [string trimleft $name "\\"] $master $pins]
  }
  if {[regexp {\n\s*assign\s} $text]} {
    error "$path has assign statements, which the patch reader does not take"
  }
  return [list $module $ports $cells]
}

lassign [read_patch $patch_netlist] patch_module patch_ports patch_cells
puts "ECO patch $patch_module: [dict size $patch_ports] port bits, [llength $patch_cells] cells"

# TAPS
# taps.tcl gives each port of the patch its object in the base: a register's
# inverted output (every flop of the base has QN only), a port, a lane's
# clamp decision, a D pin that the patch now drives, or a clock.
# The database keeps a flattened name's brackets escaped: u_ring.data_q\[3\].
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc glob_of {name} {
  return [string map {\\ \\\\ [ \\[ ] \\]} [odb_name $name]]
}

# A register by its RTL name, as Yosys names its flop (NAME$_DFF_P_ and the like)
proc register_pin {name} {
  set prefix "[odb_name $name]\$_"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc register_output {pattern} {
  set net [[[register_pin $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} { error "register $pattern has no QN net" }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# A port is tapped where the base's logic reads it, behind its input buffer
# and any hold delay cells in line with it (ring_in_frame has one), so that
# the patch adds no load to the port and the block's input pin keeps the one
# buffer input that its Liberty view gives.
proc port_read_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [port_net $name]
  set buffers 0
  while {[llength [set loads [$net getITerms]]] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} { error "[$cell getName] behind port $name drives no net" }
    incr buffers
  }
  if {!$buffers} { error "port $name meets [llength [[$bterm getNet] getITerms]] cell pins and no input buffer" }
  puts "ECO tap of port $name: [$net getName], behind $buffers buffer and delay cells"
  return $net
}

source [file join $eco_dir clamp_condition.tcl]

source $taps_file

# NEW NETS
# Port bits take their base nets. Every other net of the patch is new, with
# the prefix eco_ so that it meets no base name.
set net_of {}
set edits {}
set inverters {}
set clock_ports {}
# Input bits that no patch cell reads (a tag's flush bit, say) need no tap,
# and the base may lack their registers.
set used_nets {}
foreach cell $patch_cells {
  foreach net [dict values [lindex $cell 2]] {
    dict set used_nets $net 1
  }
}
set unused {}
dict for {bit direction} $patch_ports {
  if {![dict exists $taps $bit]} {
    error "patch port $bit has no tap in $taps_file"
  }
  if {$direction eq "input" && ![dict exists $used_nets $bit]} {
    lappend unused $bit
    continue
  }
  lassign [dict get $taps $bit] kind argument
  switch $kind {
    register  { dict set net_of $bit [register_output $argument] }
    port      { dict set net_of $bit [port_read_net $argument] }
    condition {
      lassign [clamp_condition {*}$argument] net inverted
      if {$inverted} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$primary_tag] [odb_name eco_invert_$bit]]
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block [odb_name eco_$bit]]
        [$inverter findITerm Y] connect $net
        lappend inverters $inverter
      }
      dict set net_of $bit $net
    }
    old_d     { dict set net_of $bit [[[register_pin $argument] findITerm D] getNet] }
    clock     {
      dict set clock_ports $bit [lrange [dict get $taps $bit] 1 2]
      dict set net_of $bit ""
    }
    d_pin {
      set net [odb::dbNet_create $block [odb_name "eco_$bit"]]
      dict set net_of $bit $net
      lappend edits [list [register_pin $argument] $net]
    }
    default { error "tap $bit has kind $kind" }
  }
  if {$direction eq "output" && $kind ne "d_pin"} {
    error "output $bit must drive a D pin"
  }
}

puts "ECO [llength $unused] input bits of the patch unread: $unused"

proc patch_net {name} {
  global net_of block
  if {![dict exists $net_of $name]} {
    set net [odb::dbNet_create $block [odb_name "eco_$name"]]
    if {$net eq "NULL"} { error "net eco_$name exists in the base" }
    dict set net_of $name $net
  }
  return [dict get $net_of $name]
}

# NEW CELLS
# Flops become their scan twins and keep the RTL's names, so that equivalence
# matches them. Other cells take the prefix eco_.
set new_cells $inverters
set new_flops {}
set clock_of {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(L|R|SL)$} $master_name -> plain vt]} {
    set master_name [dict get $scan_pairs $plain]_ASAP7_75t_$vt
    set inst_name [odb_name $name]
  } elseif {[string match {*DFF*} $master_name] || [string match {*DLL*} $master_name]} {
    error "patch cell $name is a $master_name"
  } else {
    set inst_name [odb_name eco_$name]
  }
  if {[dict exists $base_cells $inst_name]} {
    error "patch cell $inst_name exists in the base"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
  dict for {pin net_name} $pins {
    if {[dict exists $clock_ports $net_name]} {
      dict set clock_of $inst [dict get $clock_ports $net_name]
      continue
    }
    set net [patch_net $net_name]
    if {$net eq ""} { error "clock port $net_name reaches $name/$pin" }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
    if {![dict exists $clock_of $inst]} { error "patch flop $name has no clock port" }
  }
}
puts "ECO [llength $new_cells] cells added, [llength $new_flops] of them flops"

# EDITS
# Each D pin that the patch drives leaves its old net, which the patch reads.
set edit_olds {}
foreach edit $edits {
  lassign $edit flop net
  set iterm [$flop findITerm D]
  lappend edit_olds [list $flop [$iterm getNet]]
  puts "ECO edit [$flop getName]/D: [[$iterm getNet] getName] -> [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# PLACEMENT
# Each new cell starts at the mean of the base cells on its nets, and cells
# with none take the mean of their new neighbours. Base cells stay locked
# while the new ones are legalized.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_set {}
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
set anchors {}
set neighbours {}
foreach inst $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $new_set [$cell getName]]} {
        lappend moving $cell
      } else {
        lappend fixed [cell_centre $cell]
      }
    }
  }
  dict set anchors $inst $fixed
  dict set neighbours $inst $moving
}

set core [$block getCoreArea]
set position {}
foreach inst $new_cells {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      lappend points [dict get $position $other]
    }
    if {![llength $points]} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize_kept_out
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, (abs($px - $x) + abs($py - $y)) / $dbu)}]
}
puts [format "ECO legalization moved a new cell by %.1f um at most" $moved]

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest base flop.
proc base_flops {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match [glob_of $pattern] [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest {inst candidates} {
  lassign [cell_centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [cell_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set all_base_flops [lmap inst [base_flops *] {
  if {[dict exists $new_set [$inst getName]]} continue
  set inst
}]
foreach inst $new_flops {
  set near [nearest $inst $all_base_flops]
  [$inst findITerm SE] connect [[$near findITerm SE] getNet]
}

# CLOCK
# A new flop hangs on the leaf net of the nearest base flop of its clock
# branch, which taps.tcl names by a register pattern or as the ungated tree
# of a clock port, and each leaf takes at most leaf_new_sinks new flops.
proc ungated_flops {port} {
  set root [port_net $port]
  set found {}
  set ungated_nets [dict create [$root getName] 1]
  foreach inst [base_flops *] {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set path {}
    while {![dict exists $ungated_nets [$net getName]]} {
      lappend path $net
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        set path {}
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[dict exists $ungated_nets [$net getName]]} {
      foreach on_path $path {
        dict set ungated_nets [$on_path getName] 1
      }
      lappend found $inst
    }
  }
  return $found
}

set leaf_new_sinks 4
set leaf_load {}
set leaf_of {}
set branch_flops {}
foreach inst $new_flops {
  set branch [dict get $clock_of $inst]
  lassign $branch domain pattern
  if {![dict exists $branch_flops $branch]} {
    if {$pattern eq "ungated"} {
      set candidates [ungated_flops $domain]
    } else {
      set candidates [base_flops $pattern]
    }
    dict set branch_flops $branch [lmap flop $candidates {
      if {[dict exists $new_set [$flop getName]]} continue
      set flop
    }]
    if {![llength [dict get $branch_flops $branch]]} { error "no base flop in clock branch $branch" }
    puts "ECO clock branch $branch: [llength [dict get $branch_flops $branch]] base flops"
  }
  lassign [cell_centre $inst] x y
  set ranked [lsort -real -index 1 [lmap flop [dict get $branch_flops $branch] {
    lassign [cell_centre $flop] fx fy
    list $flop [expr {abs($fx - $x) + abs($fy - $y)}]
  }]]
  set chosen ""
  foreach entry $ranked {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    set load [expr {[dict exists $leaf_load [$net getName]] ? [dict get $leaf_load [$net getName]] : 0}]
    if {$load < $leaf_new_sinks} {
      set chosen [lindex $entry 0]
      break
    }
  }
  if {$chosen eq ""} { error "no leaf of $branch has room for [$inst getName]" }
  set net [[$chosen findITerm CLK] getNet]
  dict incr leaf_load [$net getName]
  [$inst findITerm CLK] connect $net
  dict set leaf_of $inst $chosen
}
puts "ECO [llength $new_flops] new flops on [dict size $leaf_load] leaf nets"

# SCAN CHAINS
# The base chains come from the base's chain listing. Hold buffers may stand
# between a flop's QN and the next SI, so each hop is traced back through
# buffers. New ring_clk flops join the ring_clk segment just ahead of the
# lockup latch. A new clk flop goes just ahead of the chain's next member
# after the base flop that shares its leaf, so that the hop needs no hold
# buffer, and a chain takes at most chain_new_flops of them.
set chain_new_flops 60
set chains {}
set clock_name {}
set handle [open $base_dir/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  # Split on blanks: as a Tcl list the line would lose the escapes of its names.
  lassign [regexp -all -inline {\S+} $line] chain position name clock
  dict lappend chains $chain $name
  dict set clock_name $name $clock
}
close $handle

proc scan_input {inst} {
  return [$inst findITerm [expr {[$inst getName] eq "scan_lockup_latch" ? "D" : "SI"}]]
}

proc scan_output {inst} {
  return [$inst findITerm [expr {[$inst getName] eq "scan_lockup_latch" ? "Q" : "QN"}]]
}

proc chain_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc check_chain {chain members} {
  set block [ord::get_db_block]
  set previous [$block findInst scan_in_buffer_$chain]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $chain lists $name, which the design lacks" }
    set source [chain_source [scan_input $inst]]
    if {$source ne $previous} {
      error "chain $chain: $name follows [expr {$source eq "" ? "nothing" : [$source getName]}], not [$previous getName]"
    }
    set previous $inst
  }
  set end [$block findInst scan_out_buffer_$chain]
  if {[chain_source [$end findITerm A]] ne $previous} {
    error "chain $chain does not end on [$previous getName]"
  }
}

dict for {chain members} $chains {
  check_chain $chain $members
}

# Puts flops on the chain just ahead of member next (a flop, the latch or
# the scan_out buffer) and returns the chain's new member list.
proc splice {chain members next flops} {
  set block [ord::get_db_block]
  set next_inst [$block findInst $next]
  set input [expr {[string match scan_out_buffer_* $next] ? [$next_inst findITerm A] : [scan_input $next_inst]}]
  set net [$input getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $input disconnect
  $input connect $net
  set names [lmap flop $flops {$flop getName}]
  set index [expr {[string match scan_out_buffer_* $next] ? [llength $members] : [lsearch -exact $members $next]}]
  return [linsert $members $index {*}$names]
}

set ring_new {}
set core_new {}
foreach inst $new_flops {
  set domain [lindex [dict get $clock_of $inst] 0]
  dict set clock_name [$inst getName] $domain
  if {$domain eq "ring_clk"} {
    lappend ring_new $inst
  } else {
    lappend core_new $inst
  }
}

# Ring flops, in a path from the last ring flop of the base
set ring_chain ""
dict for {chain members} $chains {
  if {[lsearch -exact $members scan_lockup_latch] >= 0} { set ring_chain $chain }
}
if {$ring_chain eq ""} { error "no chain holds the lockup latch" }
set members [dict get $chains $ring_chain]
set ring_tail [$block findInst [lindex $members [expr {[lsearch -exact $members scan_lockup_latch] - 1}]]]
set order {}
set at $ring_tail
set left $ring_new
while {[llength $left]} {
  set next [nearest $at $left]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set at $next
}
if {[llength $order]} {
  dict set chains $ring_chain [splice $ring_chain $members scan_lockup_latch $order]
}
set added_to [dict create $ring_chain [llength $order]]

# Clk flops, grouped behind the base flop whose leaf they share. A group
# that would fill its chain past chain_new_flops, or land in the ring_clk
# chain, goes behind the nearest clk flop of a chain with room instead.
set groups {}
foreach inst $core_new {
  dict lappend groups [[dict get $leaf_of $inst] getName] $inst
}
set chain_of {}
dict for {chain members} $chains {
  foreach name $members {
    dict set chain_of $name $chain
  }
}
proc room {chain count} {
  global added_to chain_new_flops ring_chain
  set taken [expr {[dict exists $added_to $chain] ? [dict get $added_to $chain] : 0}]
  return [expr {$chain != $ring_chain && $taken + $count <= $chain_new_flops}]
}
set clk_members [lmap name [dict keys $chain_of] {
  if {$name eq "scan_lockup_latch" || [dict get $clock_name $name] ne "clk"} continue
  $block findInst $name
}]
dict for {after flops} $groups {
  set chain [dict get $chain_of $after]
  if {![room $chain [llength $flops]]} {
    set ranked [lsort -real -index 1 [lmap flop $clk_members {
      lassign [cell_centre $flop] fx fy
      lassign [cell_centre [lindex $flops 0]] x y
      list $flop [expr {abs($fx - $x) + abs($fy - $y)}]
    }]]
    set after ""
    foreach entry $ranked {
      set name [[lindex $entry 0] getName]
      if {[room [dict get $chain_of $name] [llength $flops]]} {
        set after $name
        break
      }
    }
    if {$after eq ""} { error "no chain has room for [llength $flops] new flops" }
    set chain [dict get $chain_of $after]
    puts "ECO [llength $flops] new flops go behind $after in chain $chain, off their leaf"
  }
  dict incr added_to $chain [llength $flops]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $after]
  # The chain's last flop drives scan_out and stays last.
  set next [expr {$index == [llength $members] - 1 ? $after : [lindex $members [expr {$index + 1}]]}]
  dict set chains $chain [splice $chain $members $next $flops]
  foreach flop $flops {
    dict set chain_of [$flop getName] $chain
  }
}

# CHAIN LISTING
set listing [open $eco_build/scan_chains.txt w]
puts $listing "# chain position instance clock inverted"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [dict get $chains $chain]
  check_chain $chain $members
  set length 0
  set position 0
  foreach name $members {
    puts $listing "$chain $position $name [dict get $clock_name $name] [expr {$length % 2}]"
    if {$name ne "scan_lockup_latch"} { incr length }
    incr position
  }
  lappend lengths $length
}
close $listing
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "ECO chains of $shortest to $longest flops: $lengths"
if {$longest > (1.0 + $scan_spread) * $shortest} {
  error "chains run from $shortest to $longest flops"
}
foreach inst $new_flops {
  if {![dict exists $chain_of [$inst getName]] && [lsearch -exact [concat {*}[dict values $chains]] [$inst getName]] < 0} {
    error "[$inst getName] is on no chain"
  }
}

# WRITE
global_connect
check_supplies
write_db $eco_build/1_patch.odb
set patch_report [list \
  "cells_patch [llength $new_cells]" \
  "flops_added [llength $new_flops]" \
  "ring_flops_added [llength $ring_new]" \
  "edits [llength $edits]" \
  "leaf_nets [dict size $leaf_load]" \
  [format "legalization_move_um %.1f" $moved] \
  "chain_lengths $lengths"]

# CONSTRAINTS
# Read once the patch is in, since they name its registers.
set ::clock_tree_built 1
read_constraints
read_scan_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer $clock_wire_layer
set_flow_dont_use

# PARASITICS
# Base nets keep the base's extraction. Nets that the patch touched (new
# cells, edits, clock, scan enable and chain pins) are left out of it and
# take placement estimates, since the extraction lacks their new pins.
proc touched_nets {} {
  global new_set edit_olds
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_set [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach edit $edit_olds {
    lassign $edit flop old
    dict set nets [$old getName] $old
  }
  return $nets
}
set touched [touched_nets]
set names_file $eco_build/touched_nets.txt
set handle [open $names_file w]
puts $handle [join [dict keys $touched] \n]
close $handle
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python $eco_dir/spef_without.py $base_dir/final.spef $names_file $eco_build/base_kept.spef >@ stdout
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/base_kept.spef
}
write_timing_report 2_before_repair.rpt

# SETUP REPAIR
# Base cells are held, so that repair sizes and buffers only the patch's
# paths. It runs only where a path misses the margin.
set patch_set $new_set
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
if {[sta::worst_slack_cmd max] < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $repair_passes -skip_last_gasp
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# HOLD REPAIR
# repair_timing -hold would also take the base's own endpoints under the
# margin (8.7 ps at FF on release 1.1), so hold is mended here on the
# patch's paths alone: each endpoint under the margin whose net the patch
# touched gets a delay cell at its pin, the smallest that meets the margin
# and keeps setup.
source [file join $eco_dir hold.tcl]
set hold_rounds 4
free_hold_cells
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set touched [touched_nets]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin_ps -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
    if {![dict exists $touched [[$iterm getNet] getName]]} continue
    dict set ends [get_full_name $pin] $pin
  }
  if {![dict size $ends]} break
  puts "ECO hold round $round: [dict size $ends] endpoints under $hold_margin_ps ps"
  dict for {name pin} $ends {
    dict set new_set [[insert_hold_cell $pin $hold_margin_ps] getName] 1
  }
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![dict exists $patch_set [$inst getName]]} {
    lappend added $inst
    dict set new_set [$inst getName] 1
  }
}
puts "ECO repair added [llength $added] cells"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# Hold cells stand at their endpoints, some of which are base flops in a
# pin channel: the keep-out would leave them no site (DPL-0036 on two hold
# cells in the first try), so they are legalized without it.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_timing_report 2_repair.rpt

# BASE FILL
# The base's fill returns wherever no new cell took its sites. The gaps
# beside the new cells are filled before detailed routing.
set fill_restored [fill_restore $base_fill]
puts "ECO base fill: $fill_restored of [llength $base_fill] cells back in place"
global_connect
write_db $eco_build/2_repair.odb

# GLOBAL ROUTE
# The touched nets lose any wires they had, and the incremental global
# route gives them guides.
set touched [touched_nets]
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO [dict size $touched] nets touched, $destroyed of them lose their wires"
global_route -end_incremental -congestion_report_file [report_file 3_congestion.rpt]
write_db $eco_build/3_global_route.odb

# REPORT
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend added_cells [$inst getName]
  }
}
set handle [open $eco_build/added_cells.txt w]
puts $handle [join $added_cells \n]
close $handle
set handle [open [report_file 3_global_route.rpt] w]
puts $handle [join $patch_report \n]
puts $handle "cells_repair [llength $added]"
puts $handle "cells_added [llength $added_cells]"
puts $handle "base_fill_restored $fill_restored of [llength $base_fill]"
puts $handle "nets_touched [dict size $touched]"
puts $handle "nets_unwired $destroyed"
close $handle
