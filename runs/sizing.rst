====================================
Run: first synthesis and the choice of P
====================================

We synthesized the whole RTL with the flow's synthesis stage (``make synth``,
``flow/synth.tcl``, LVT cells, SS Liberty, abc at 889 ps) at P = 12, the
plan's starting value, and again at P = 10. The P = 12 run is the RTL of
commit e05eb4b; the P = 10 run differs only in ``OPERAND_BITS`` (commit
f6bd8d2).

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Flops
     - Clock gates
     - Assign buffers
     - Area incl. macros (um2)
   * - 12
     - 67,818
     - 13,769
     - 29
     - 3,939
     - 27,462
   * - 10
     - 61,081
     - 12,566
     - 29
     - 3,555
     - 26,518

The solver arrays dominate: about 23,500 cells and 4,600 flops each at P = 12,
and about 19,600 cells and 3,900 flops at P = 10 (array synthesized alone).
Most of a lane's flops carry g and s (66 bits) through the 13 stages to the
final multiply and add. The collars' scan bypass registers add 1,664 flops.

Projection of placed cells
==========================

.. list-table::
   :header-rows: 1

   * - P
     - Synthesized
     - Repair (about 5%)
     - Clock tree
     - Hold buffers
     - Projected placed
   * - 10
     - 61,081
     - 3,000
     - 450
     - 3,400
     - about 68,000
   * - 12
     - 67,818
     - 3,400
     - 500
     - 3,700
     - about 75,400
   * - 14
     - about 76,000
     - 3,800
     - 550
     - 4,000
     - about 84,000

Hold buffers are estimated from the plan's figure of about 3,000 shift-hold
buffers for 11,000 flops, scaled by the flop count, with the macro clock pins
placed early so that the macro inputs need few. The P = 14 row scales the
array-alone counts.

Decision
========

P = 10, the value that comes nearest the planned 48,000 placed cells. Even at
P = 10 the projection is about 40% above the plan's figure, because the plan's
estimate of 32,000 synthesized cells did not count the lanes' carried operands
nor the collars' bypass registers. The error bound at P = 10 is
\|g\| / 64 + 2 LSB on the output (doc/plan.rst, "Error bound"). The count is to
be checked once against the first routed run before RTL freeze.

Check against the first routed run
==================================

The first routed run (runs/backend_route.rst, placement of commit 5d13867)
holds 74,019 cells with the macros, of which 8,736 are hold buffers (6,705
after the clock tree and 2,031 at global route). The projection above had
about 68,000 cells and 3,400 hold buffers. Most of the extra hold buffers sit
on paths into the memories and on scan paths, where the memory clock pins
did not all reach their early target (12 of 18 lead their launching registers
by 21 to 32 ps, the rest trail by 3 to 19 ps). P stays at 10: it is the
smallest value the plan allows, and the overshoot comes from the carried
operands, the collar bypass registers and hold buffering, not from the
operand precision.

Check against the second routed run
===================================

The second routed run (runs/backend_signoff.rst, flow of commit bd28a04 on
the frozen RTL) holds 72,986 cells with the macros (sign-off's
``placed_cells``), of which 7,801 are hold buffers (6,817 after the clock
tree, 985 at global route). The memory clock pins lead their launching
registers by 2 to 48 ps, and two transposes trail by 13 ps, so the hold
requirement of the memory inputs is still met mostly by buffers. P stays at
10, for the reasons above.
