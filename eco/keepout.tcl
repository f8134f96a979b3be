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
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lappend boxes $keepout
    lappend blockages [odb::dbBlockage_create $block {*}$keepout]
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
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr inside
        break
      }
    }
  }
  if {$inside} { error "$inside movable cells legalized inside the macro keep-out" }
}
