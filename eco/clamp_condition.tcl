# The clamp decision of one candidate (Q or Q - 1) of a lane: the net that
# selects clamp_wmax into the 16 bits of that candidate's register. The nets
# in the fan-in of at least 12 of the 16 D pins that no register drives
# through buffers alone are tried nearest first, against the decision that the D pins show
# under constants on the registers of that fan-in. The first net that
# follows it in every round gives the decision, or its inverse.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_flop {inst} {
  return [string match {SDFH*} [[$inst getMaster] getName]]
}

proc fanin_depths {net limit} {
  set depths [dict create]
  set frontier [list $net]
  for {set depth 0} {$depth <= $limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach n $frontier {
      if {[dict exists $depths [$n getName]]} continue
      dict set depths [$n getName] $depth
      set inst [driver_of $n]
      if {$inst eq "" || [is_flop $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $depths
}

proc fanin_flops {nets} {
  set seen {}
  set flops {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set inst [driver_of $net]
    if {$inst eq ""} continue
    if {[is_flop $inst]} {
      dict set flops [$inst getName] $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict values $flops]
}

proc buffered_register {net} {
  while {1} {
    set inst [driver_of $net]
    if {$inst eq ""} { return 0 }
    if {[is_flop $inst]} { return 1 }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

proc net_value {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::pin_sim_logic_value [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  error "[$net getName] has no driver"
}

set condition_depth 6

proc clamp_condition {lane candidate} {
  set block [ord::get_db_block]
  set seen {}
  set depth_of {}
  set d_nets {}
  set d_pins {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $candidate + $bit}]
    set flop [register_pin "$lane.candidate_q\[$index\]"]
    set net [[$flop findITerm D] getNet]
    lappend d_nets $net
    lappend d_pins [get_pins "[$flop getName]/D"]
    dict for {name depth} [fanin_depths $net $::condition_depth] {
      dict incr seen $name
      if {![dict exists $depth_of $name] || $depth > [dict get $depth_of $name]} {
        dict set depth_of $name $depth
      }
    }
  }

  # Registers of the fan-in: the pass flag, wmax by bit, and the operands
  set pass_pins {}
  set wmax_pins {}
  set operand_pins {}
  foreach flop [fanin_flops $d_nets] {
    set pin [get_pins "[$flop getName]/QN"]
    if {[string match *.pass_q* [$flop getName]]} {
      lappend pass_pins $pin
    } elseif {[regexp {u_wmax_delay\.stage_q\\\[(\d+)\\\]} [$flop getName] -> index]} {
      lappend wmax_pins $pin [expr {$index % 16}]
    } else {
      lappend operand_pins $pin
    }
  }
  if {![llength $pass_pins] || [llength $wmax_pins] != 32 || ![llength $operand_pins]} {
    error "$lane candidate $candidate: the fan-in lacks the pass flag, the 16 bits of wmax or the operands"
  }

  # Synthesis may build a bit or two without the shared decision, so a net
  # need only reach most of the 16 D pins to be tried.
  set tried {}
  dict for {name count} $seen {
    if {$count < 12} continue
    set net [$block findNet $name]
    if {![buffered_register $net]} { lappend tried [list $net [dict get $depth_of $name]] }
  }
  set tried [lsort -integer -index 1 $tried]

  # Each round sets random operands and tries wmax at all ones, all zeros
  # and a random value. At all ones only an overflow clamps, so the D pins
  # give the scaled weight (or all ones on an overflow), and from it the
  # decision for the other two follows.
  expr {srand(1)}
  set_case_analysis 1 $pass_pins
  set values [lrepeat [llength $tried] {}]
  set expected {}
  for {set round 0} {$round < 12} {incr round} {
    set ones {}
    set zeros {}
    foreach pin $operand_pins {
      if {rand() < 0.5} { lappend ones $pin } else { lappend zeros $pin }
    }
    if {[llength $ones]} { set_case_analysis 1 $ones }
    if {[llength $zeros]} { set_case_analysis 0 $zeros }
    set random_wmax [expr {int(rand() * 65536)}]
    foreach wmax [list 65535 0 $random_wmax] {
      set ones {}
      set zeros {}
      foreach {pin bit} $wmax_pins {
        if {($wmax >> $bit) & 1} { lappend zeros $pin } else { lappend ones $pin }
      }
      if {[llength $ones]} { set_case_analysis 1 $ones }
      if {[llength $zeros]} { set_case_analysis 0 $zeros }
      if {$wmax == 65535} {
        set scaled 0
        for {set bit 15} {$bit >= 0} {incr bit -1} {
          set value [sta::pin_sim_logic_value [lindex $d_pins $bit]]
          if {$value ni {0 1}} { error "$lane candidate $candidate: D pin $bit is $value under constants" }
          set scaled [expr {2 * $scaled + $value}]
        }
        set overflow [expr {$scaled == 65535}]
      }
      lappend expected [expr {$overflow || $scaled > $wmax}]
      set index 0
      foreach entry $tried {
        lset values $index end+1 [net_value [lindex $entry 0]]
        incr index
      }
    }
  }
  unset_case_analysis [concat $pass_pins $operand_pins [dict keys $wmax_pins]]
  set inverse [lmap value $expected {expr {1 - $value}}]
  if {[lsearch $expected 0] < 0 || [lsearch $expected 1] < 0} {
    error "$lane candidate $candidate: the rounds never or always clamp"
  }

  foreach entry $tried observed $values {
    lassign $entry net depth
    if {$observed eq $expected} {
      set inverted 0
    } elseif {$observed eq $inverse} {
      set inverted 1
    } else {
      continue
    }
    puts "ECO clamp decision of $lane candidate $candidate: [$net getName], depth $depth[expr {$inverted ? ", inverted" : ""}]"
    return [list $net $inverted]
  }
  error "no clamp decision found for $lane candidate $candidate among [llength $tried] nets"
}
