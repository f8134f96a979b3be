# MACRO KEEP-OUT
# The channels between the SRAMs carry the wires of their pins, which the
# base routed before the patch existed. New and changed cells are legalized
# at least macro_keepout um away from every macro, so that none lands in a
# pin channel or against a macro's edge. In the first ECO, without this,
# legalization packed 501 new cells within 5 um of transpose macro 0, and
# the router left markers between new nets and that macro's edges which no
# retry cleared (runs/eco_clamp_counts.rst). The blockages stand only during
# each legalization and are destroyed before a database is written.
set macro_keepout 5.0

proc legalize_kept_out {} {
  global macro_keepout
  set block [ord::get_db_block]
  set reach [expr {round($macro_keepout * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block \
      [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  if {![llength $blockages]} { error "no macro found for the keep-out" }
  set status [catch {detailed_placement} message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$status} { error $message }
  # Every cell that legalization was free to move must now stand clear.
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isBlock]} continue
    set box [$inst getBBox]
    foreach macro [$block getInsts] {
      if {![$macro isBlock]} continue
      set m [$macro getBBox]
      if {[$box xMax] > [$m xMin] - $reach && [$box xMin] < [$m xMax] + $reach
          && [$box yMax] > [$m yMin] - $reach && [$box yMin] < [$m yMax] + $reach} {
        incr inside
        break
      }
    }
  }
  if {$inside} { error "$inside movable cells legalized inside the macro keep-out" }
}
