Clean-checkout run 10: legal positions at the tree stage, memory leads at both corners
======================================================================================

Commit 1f6dc5c, cloned afresh into a folder outside the working tree, and
run with ``make gds THREADS=12`` from synthesis to the GDS without
interruption (07:54 to 10:47 UTC). The hand-off views were then built in
the clone (``make -j4 views-build``, 3 minutes) and committed (commit
45ae8a8), the clone was brought to that commit, and ``make signoff RECORD=1
THREADS=12`` ran there (10:53 to 11:25 UTC). The commits between 1f6dc5c and
45ae8a8 change records, the views and the ``signoff`` recipe of the
Makefile only, which no stage reads, and ``make signoff`` rebuilt no stage.
The locked files stood beside the clone for the sign-off, so its ``lock``
check ran. Run 9 (commit f3e8d22, d7f6e77's tree stage) was stopped in its
detailed route once the tree-stage probe below had found the cause of the
transposes' lead errors, and has no record beyond its tree stage and global
route, which gave the same reports as the scratch run of d7f6e77 in
runs/clock_tree.rst.

Sign-off: SIGNOFF PASS, 29 checks passing, ``lock`` and ``rebuilt`` among
them; the ``make signoff`` target exited 2, because the own clock tree
check failed (below). ``runs/signoff.csv``, ``runs/paths.rst`` and
``runs/routed.png`` come from this run.

Thread count: 12, against 8 for runs 7 and 8. Synthesis, floorplan, scan,
power grid, placement and stitch gave the same reports as run 9 at 8
threads (``2_floorplan.rpt``, ``3_scan.rpt``, ``5_place.rpt``,
``5_place_paths.rpt``, ``6_stitch.rpt`` compared: identical).

What the run changed against run 8 (runs/backend_run8.rst, commit 9f56b6a)
---------------------------------------------------------------------------

- Tree stage: each ungated leaf's delay buffers stand ahead of the leaf's
  driver (commit d7f6e77), and every cell is legalized after each step that
  measures clock arrivals (commit d1b1036, runs/clock_tree.rst, "Legal
  positions at the tree stage").
- ECO stage: each memory's lead is read at SS and at FF, and the delay
  buffer count and the sizes of the tap and pin buffers are chosen for the
  worse corner (commit 7ca00b9, runs/clock_tree.rst, "Memory leads at both
  corners in the ECO stage").
- ``make ci`` runs its two groups side by side (commit 1f6dc5c); no stage
  reads it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (12 threads)
     - Minutes
     - Figures
   * - synthesis to placement
     - 12
     - 61,122 cells synthesized (sign-off's count); reports as run 9's
   * - scan stitch, clock tree
     - 11
     - 2,147 hold buffers (run 8: 2,134); ``clk`` insertion mean 398.0 ps,
       latest 453.2 ps, spread 77.9 ps (gated 397.4 ps, ungated 410.2 ps
       mean; run 8: 95.9 ps spread); setup +28.3 ps, hold +7.5 ps at FF
   * - global route
     - 7.5
     - no overflow; before repair setup -5.7 ps, hold -13.7 ps at FF; 412
       hold buffers; after repair setup -3.2 ps, hold +10.9 ps at SS and
       -1.6 ps at FF; memory leads at SS 14.1 to 66.3 ps, the transposes
       32.0 to 58.9 ps (run 8: -9.8 to 33.8 ps)
   * - detailed route and extraction
     - 43
     - 0 router markers; setup 0.0 ps (TNS 0), hold -21.8 ps at SS and
       -22.0 ps at FF, 2 slew violations (the flow's own timing on its
       extraction)
   * - ECO, before its first route
     - 8
     - 23 clock leaves over 55 ps split (33 buffers; run 8: 49 and 64);
       port flops: 11 branches fed from earlier nets, 2 delay buffers
       (run 8: 20 and 1); memory leads: 9 delay buffers removed, 17
       memories with other tap or pin buffers; 5 violations
   * - ECO, pass 1
     - 44
     - 447 hold buffers, 3,288 nets changed; full route 39.8 min, 0
       markers; after it setup +5.9 ps, hold -10.8 ps at SS and -6.9 ps at
       FF: 2 violations left
   * - ECO, pass 2
     - 46
     - 99 hold buffers, 686 nets changed; full route 42.7 min, 0 markers;
       after it setup +22.0 ps, hold +10.6 ps at SS and +9.1 ps at FF, no
       slew or capacitance violation: PASS after 2 passes
   * - GDS
     - 1
     - ``final.gds``
   * - views, sign-off and own checks
     - 35
     - views 3 minutes; sign-off and the own checks side by side (commit
       b417611)

As in runs 5, 7 and 8, the ECO stage's incremental detailed route gave up
in each pass and the whole block was routed again (65,827 and 68,226 nets).

Hold buffers over the whole flow: 2,147 at the tree stage, 412 at global
route and 546 in the ECO's two passes (447 + 99), 3,105 in all (run 8:
3,190). The plan expects under about 3,000.

Sign-off
--------

SIGNOFF PASS, 29 checks pass: lock, rebuilt (4 of 4 views equal to the
committed ones), size, structure, placement, grid, design, crossings,
equiv, lvs, parasitics, electrical, slack, corners, macros, coverage,
exceptions, clocks, constrained, sdc, routing, bench, power, rtl, ir,
gatesim, drc, mutants, goals. Not applicable: frozen, antenna, levels,
faults, record (19 figures written to ``runs/signoff.csv``, not compared).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift
     - +22.0 / +22.0 / +664.0 ps
     - +180.2 / +180.2 / +741.5 ps
     - +232.5 / +232.5 / +782.0 ps
   * - hold slack, func / mbist / shift
     - +10.6 / +10.6 / +10.6 ps
     - +14.1 / +14.1 / +14.1 ps
     - +9.1 / +9.1 / +9.1 ps
   * - mean clock arrival of the ``clk`` registers (func)
     - 338.3 ps
     - 248.6 ps
     - 199.7 ps
   * - port flops, farthest from that mean (limit 44.45 ps)
     - 26.2 ps, 0 of 219 over
     - 20.4 ps, 0 over
     - 17.5 ps, 0 over
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 43.8 ps, 0 of 10,903 pins over
     - \-

Against run 8: setup at SS +22.0 ps against +6.3 ps, hold at FF +9.1 ps
against +8.8 ps, port skew at SS 26.2 ps against 32.4 ps. The worst setup
path at SS (func) runs inside range lane 1, from ``s_norm_q[7]`` to
``den_sum_q[13]``; the worst hold path at FF from ``u_transpose.word_q[99]``
to ``word_q[102]`` (runs/paths.rst). Other figures: 68,663 placed cells
with the macros (sign-off ``placement``; run 8: 68,799); utilisation
58.92%, cell and macro area 29,098.7 um2; power 167.4 mW at TT on the
workload (estimate: the memories have a typical view only); static drop
0.97% on VDD (estimate); wire 515,344 um; 0 router and 0 DRC markers;
clock skew 136.1 ps as sign-off reports it.

Own checks
----------

``make own-final``, run by ``make signoff`` beside sign-off (its log in
``build/flow/logs/own_final.log``); every check but the clock tree check
passed, and every negative case failed as it should:

- ``check_floorplan``: all passed (utilization 54.08% at floorplan, 18
  macros, 136 south pins in fabric order, 16 chains, routing up to M7).
- ``scan_flush.py``: PASS, all 16 chains of 785 to 786 flops flushed with
  256 alternating and 256 random bits on ``final.v``.
- ``reset_x.py``: PASS, control outputs known from edge 3 of each clock.
- ``check_slvt``: PASS, 0 of 68,663 cells.
- ``check_sram_paths``: PASS, worst functional read slack 143.6 ps, write
  144.4 ps at SS (estimates; run 8: 140.7 and 97.4 ps).
- ``check_clock_slew``: N/A, no SDC sets a clock-path transition
  (sign-off's ``clocks`` measured 43.8 ps at TT).
- ``check_clock_tree``: FAIL at SS (5 failures) and at FF (8 failures);
  below.

Clock tree on the final layout
------------------------------

The own tree check (``scripts/check_clock_tree.tcl``, SS and FF, final
database and extraction) fails, by more than on run 8:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run 8 (SS / FF)
     - Limit (doc/plan.rst, "Clock tree")
   * - ``clk`` registers: mean, latest
     - 365.3, 468.2 ps
     - 215.0, 270.6 ps
     - 363.6, 462.0 / 213.5, 267.1 ps
     - latest 460 ps (SS), 290 ps (FF)
   * - ``clk`` registers: spread
     - 144.8 ps
     - 72.1 ps
     - 134.4 / 77.6 ps
     - 110 ps (SS), 80 ps (FF)
   * - gated / ungated registers, mean
     - 364.0 / 386.7 ps
     - 214.2 / 228.6 ps
     - 362.1 / 387.4 ps at SS
     - \-
   * - memory clock leads, line buffers
     - 12.3 to 50.8 ps; 5 and 7 under 15
     - -1.8 to 34.3 ps; line buffers 0 to 7 under 15
     - 20.4 to 46.5 / 7.1 to 29.4 ps
     - 15 to 65 ps
   * - memory clock leads, transposes
     - 38.7 to 67.6 ps; 6 over 65
     - 18.0 to 26.4 ps; all inside
     - 26.2 to 66.1 / 8.2 to 23.4 ps
     - 15 to 65 ps

What the figures show (read from the check's report and the clock paths
of the final database):

- The latest register, ``u_bist.g_linebuf[1].u_collar.command_addr_q[4]``
  (468.2 ps at SS), is an ungated collar flop behind an ECO clock slew
  buffer (``eco_leaf_buffer_413326``, ``BUFx4``) that stands below the two
  ``BUFx2`` the tree stage put ahead of its leaf's driver. The earliest,
  ``u_bist.g_linebuf[5].u_collar.command_we_q`` (323.5 ps), is a port flop
  behind another ECO slew buffer that the ECO's port step fed from
  ``clkbuf_3_2_0_clk_regs`` through ``port_advance_3``, 82.2 ps earlier.
  Both ends of the spread are the ECO stage's clock edits on ungated
  leaves: the slew split adds a buffer to a leaf the tree stage had padded,
  and the port step then pulls a late port leaf forward. The tree stage
  alone left a spread of 77.9 ps (placement estimates).
- The ungated registers still end about 23 ps behind the gated ones at SS,
  as on run 8: the tree-stage lag of 12.8 ps (estimates) grows on the
  final layout, where the ECO's slew buffers sit on ungated collar leaves.
- The line buffers' leads fell from global route to the route stage's
  extraction by 3.5 to 26 ps (a probe of ``8_route.odb`` at SS, 1 thread:
  19.7, 56.7, 11.5, 48.1, -6.2, 10.4, -7.6, 11.5, 1.3, 23.2 ps against
  global route's 31.9 to 66.3 ps), and the ECO's full route moved them
  again by up to -32 ps (line buffer 1: 47.3 ps at SS and 28.3 ps at FF
  after the lead step, 15.4 and 1.0 ps on the final layout). Their clocks
  come from long wires: line buffers 1 and 3 were moved by the tree stage
  to ``clkbuf_2_1_0_clk``, 141 to 148 um from their pins. Most line
  buffers had no delay buffer left to take out at the ECO step (the lead
  was short because the memory came late), so the step could only try
  larger tap and pin buffers, which gave about 9 ps at SS and 5 ps at FF.
- The transposes, whose leads the legalization put right at the tree
  stage, ended inside the window at FF (18.0 to 26.4 ps) for the first
  time; transpose 6 ended 2.6 ps over the window at SS (67.6 ps), after
  the ECO route moved it by +5.3 ps.

Hand-off views
--------------

``make -j4 views-build`` ran on this run's final database in the clone
(all steps passed, 193 s). The three Liberty files differ from run 8's and
were committed under ``views/`` (commit 45ae8a8); the LEF is unchanged.
``make views-integration`` passed on the committed views: at SS setup 78.9
ps and hold 42.5 ps at worst, at FF setup 232.7 ps and hold 15.3 ps; the
LEF's 136 south pins in fabric order on M5. Its negative cases fail as they
should (``make views-integration-negative``).
