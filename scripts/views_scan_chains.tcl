source flow/backend.tcl

set views_dir $::env(VIEWS_DIR)
set flow_list $::env(VIEWS_CHAIN_LIST)

read_db $build_dir/final.odb
set block [ord::get_db_block]

# CLOCK OF A REGISTER
# Back from the clock pin through buffers, inverters and clock gates to a
# port. Each inverter on the way flips the active edge.
proc clock_source {net} {
  global clock_of
  set inverted 0
  set trail {}
  while {1} {
    if {[info exists clock_of($net)]} {
      lassign $clock_of($net) port flips
      set inverted [expr {$inverted ^ $flips}]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    lappend trail $net $inverted
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
      if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [$input getNet]
  }
  # Remember every net on the way, with its flips from there to the port
  foreach {seen flips} $trail {
    set clock_of($seen) [list $port [expr {$inverted ^ $flips}]]
  }
  return [list $port $inverted]
}

# NEXT ELEMENT OF A CHAIN
# From a net through buffers and inverters to the SI pin of a scan flop, the
# lockup latch or a scan_out port. Returns kind, object and inversions.
proc next_element {start} {
  set found {}
  set queue [list $start 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] $flip }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$start getName]: [llength $found] chain successors"
  }
  return [lindex $found 0]
}

# CHAINS
set chains {}
set rows {}
set total 0
for {set chain 0} {1} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL"} break
  set inverted 0
  set position 0
  set net [$head getNet]
  while {1} {
    lassign [next_element $net] kind object flips
    set inverted [expr {$inverted ^ $flips}]
    if {$kind eq "port"} break
    set master [[$object getMaster] getName]
    lassign [clock_source [[$object findITerm CLK] getNet]] clock clock_flips
    if {$kind eq "flop"} {
      if {[info exists placed($object)]} { error "[$object getName] is on two chains" }
      set placed($object) $chain
      set edge [expr {$clock_flips ? "fall" : "rise"}]
      lappend rows [list $chain $position flop [$object getName] $master $clock $edge $inverted]
      incr position
      # SDFH has QN only, so the next stage sees the complement
      set inverted [expr {!$inverted}]
      set net [[$object findITerm QN] getNet]
    } else {
      set edge [expr {$clock_flips ? "high" : "low"}]
      lappend rows [list $chain - lockup [$object getName] $master $clock $edge $inverted]
      set net [[$object findITerm Q] getNet]
    }
  }
  lappend chains [list $chain "scan_in\[$chain\]" [$object getName] $position $inverted]
  incr total $position
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {![llength $chains]} { error "no scan_in ports" }
if {$total != $scan_flops} { error "$total of $scan_flops scan flops on the [llength $chains] chains" }

# DESCRIPTION
set handle [open $views_dir/sva_scan_chains.txt w]
puts $handle "# Scan chains of sva, walked on the routed database by scripts/views_scan_chains.tcl (make views)."
puts $handle "# Every scan flop is an SDFH with only QN, so the bit that a flop holds is inverted on its way to the next one."
puts $handle "# inverted 1: the flop holds, or scan_out shows, the complement of the bit that entered at scan_in."
puts $handle "# Shift with test_mode 1 and scan_en 1. A lockup latch passes the last ring_clk flop on to the first clk flop."
puts $handle ""
puts $handle "# chain scan_in scan_out length inverted"
foreach entry $chains {
  puts $handle "chain [join $entry { }]"
}
puts $handle ""
puts $handle "# chain position kind instance cell clock edge inverted"
foreach row $rows {
  puts $handle [join $row { }]
}
close $handle

# AGAINST THE FLOW'S LIST
# The stitch stage writes the order it made, with the lockup latch numbered
# as a stage of its own. Positions are left out of the comparison for that.
set handle [open $flow_list]
set expected {}
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  # Split by hand: the names carry backslashes that a Tcl list would eat
  if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} [string trim $line] -> chain position instance clock inverted]} {
    error "$flow_list: unread line '$line'"
  }
  lappend expected [list $chain $instance $clock $inverted]
}
close $handle
set walked [lmap row $rows {
  lassign $row chain position kind instance master clock edge inverted
  list $chain $instance $clock $inverted
}]
if {[llength $walked] != [llength $expected]} {
  error "the walk finds [llength $walked] flops and latches, $flow_list lists [llength $expected]"
}
foreach mine $walked theirs $expected {
  if {$mine ne $theirs} { error "the walk finds {$mine} where $flow_list has {$theirs}" }
}

foreach entry $chains {
  lassign $entry chain input output length inverted
  puts [format "chain %2d %-12s %-13s %5d flops, scan_out inverted %d" $chain $input $output $length $inverted]
}
puts "[llength $chains] chains, $total flops, [llength [lsearch -all -index 2 $rows lockup]] lockup latches, same order as $flow_list"
