set fill_masters [concat {*}[lmap vt $vt_list {lmap cell $fill_cells {string cat $cell [vt_tag $vt]}}]]

# Name, master, place, orientation and status of every fill cell
proc fill_record {} {
  global fill_masters
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      lappend record [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $record
}

# Each recorded fill cell returns under its own name and place unless
# another cell now overlaps it. Returns the count put back.
proc fill_restore {record} {
  global fill_masters
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach fill $record {
    lassign $fill name master location orient status
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  return $restored
}

# Fill for the gaps that are left, under a prefix of the step's own
proc fill_gaps {prefix} {
  global fill_masters
  set before 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} { incr before }
  }
  filler_placement -prefix $prefix $fill_masters
  set after 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} { incr after }
  }
  return [expr {$after - $before}]
}
