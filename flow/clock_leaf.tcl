# CLOCK LEAF SPLIT
# A leaf net whose flop clock pins see more slew than limit_ps at the slow
# corner (collar flops strung along a memory's pin edge) gets one buffer for
# each group of its flops that fits in a square of group_um, placed at the
# group's centre. Every flop of such a net takes part, not only the slow
# ones. Returns the number of nets and of buffers.

proc clock_pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}

# sinks: {pin x y}; greedy boxes of at most size, in order of x
proc sink_groups {sinks size} {
  set groups {}
  foreach sink [lsort -real -index 1 $sinks] {
    lassign $sink pin x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] pins x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $size && $ny1 - $ny0 <= $size} {
        lset groups $i [list [concat $pins [list $pin]] $nx0 $ny0 $nx1 $ny1]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $pin] $x $y $x $y]
    }
  }
  return $groups
}

proc split_slow_leaves {limit_ps group_um buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
    set pin [$inst getName]/CLK
    if {[clock_pin_slew $pin] <= $limit_ps} continue
    dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  set buffers 0
  foreach net_name [dict keys $leaf_nets] {
    set net [$block findNet $net_name]
    set all {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      lappend all [list [$inst getName]/CLK [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach group [sink_groups $all $group_um] {
      lassign $group pins x0 y0 x1 y1
      insert_buffer -buffer_cell $buffer -load_pins [pins_of $pins] \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] -buffer_name ${prefix}[incr buffers]
    }
  }
  return [list [dict size $leaf_nets] $buffers]
}
