# MACRO KEEP-OUT
# The channels between the SRAMs carry the wires of their pins, which the
# base routed before the patch existed. The patch's cells are legalized
# at least macro_keepout um away from the pin edge of every macro, over the
# macro's height and as far again above and below it, so that none lands in
# a pin channel. In the first ECO, without this, legalization packed the
# patch into the channel beside the pin edge of transpose macro 0, and the
# router left markers between new nets and that edge which no retry cleared
# (runs/eco_clamp_counts.rst). A keep-out on all four sides of every macro
# pushed 501 new cells into the logic below the macros instead, and the
# first detailed route then stalled at 2,477 markers there. The blockages
# stand only during each legalization and are destroyed before a database
# is written.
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
    # The pin edge is the side nearer the mean of the signal pins.
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    if {!$pins} { error "macro [$inst getName] has no signal pin" }
    if {$sum / $pins - [$box xMin] < [$box xMax] - $sum / $pins} {
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $reach}]
    }
    set keepout [list $x0 [expr {[$box yMin] - $reach}] $x1 [expr {[$box yMax] + $reach}]]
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
