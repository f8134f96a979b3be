Run 11: run 10's routed block, the ECO stage of commit 1c4f8e8
==============================================================

Run 10's clean clone (commit 1f6dc5c, runs/backend_run10.rst) was brought
to commit 1c4f8e8, whose only change to the flow is ``flow/eco.tcl``, and
``make gds THREADS=12`` ran there (12:55 to 14:28 UTC). The stages are
stamped by the content of their scripts and inputs, so make rebuilt the ECO
stage and the GDS alone; synthesis through the route stage are run 10's
results, from the same files. The hand-off views were then built in the
clone (``make -j4 views-build``) and committed (commit 6096a96), the clone
was brought to that commit, and ``make signoff RECORD=1 THREADS=12`` ran
there (14:42 to 15:12 UTC). The locked files stood beside the clone, so its
``lock`` check ran.

Sign-off: SIGNOFF PASS, 29 checks passing, ``lock`` and ``rebuilt`` among
them; the ``make signoff`` target exited 2, because the own clock tree
check failed at FF on two memory leads (below). ``runs/signoff.csv``,
``runs/paths.rst`` and ``runs/routed.png`` come from this run.

What the run changed against run 10
-----------------------------------

The ECO stage only (commit 1c4f8e8; runs/clock_tree.rst, "Why the ECO route
moved the line buffers' leads" and "Leaf drivers and tree-level feeds in
the ECO stage"):

- A clock leaf whose flops read over 55 ps of slew at SS gets a larger
  driver of its own family before any split.
- Each memory's lead plan is a number of delay buffers and a tree level for
  the feed of the chain at its tap: the cheapest plan that leaves 6 ps
  inside 15 to 65 ps at SS and FF, sizes of the tap and pin buffers last.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step (12 threads)
     - Minutes
     - Figures (run 10 in brackets)
   * - before the first route
     - 7.5
     - 22 clock leaves mended by a larger driver (``BUFx2`` padding to
       ``BUFx3`` through ``BUFx8``), 1 split with 1 buffer [23 split, 33
       buffers]; port flops: 2 branches fed from earlier nets, no delay
       buffer [11 and 2]; memory leads: 14 delay buffers added, 2 removed,
       12 memories fed from higher tree nets, 2 with other tap or pin
       sizes [9 removed, 17 resized]; 5 violations
   * - pass 1
     - 44.3
     - 387 hold buffers [447], 2,514 nets changed; full route 40.7 min, 0
       markers; after it setup +13.0 ps, hold -8.5 ps at SS and +4.1 ps at
       FF: 1 violation left
   * - pass 2
     - 41.5
     - 97 hold buffers [99], 492 nets changed; full route 39.1 min, 0
       markers; after it setup +13.6 ps, hold +11.4 ps at SS and +8.7 ps
       at FF, no slew or capacitance violation: PASS after 2 passes
   * - GDS, views, sign-off and own checks
     - 1 + 3 + 30
     - views rebuilt (the three Liberty files differ, the LEF is the same)

As in runs 5 to 10, the incremental detailed route gave up in each pass and
the whole block was routed again (66,478 and 68,307 nets).

Hold buffers over the whole flow: 2,147 at the tree stage and 412 at global
route (run 10's), and 484 in the ECO's two passes (387 + 97): 3,043 in all
(run 10: 3,105). The plan expects under about 3,000.

Sign-off
--------

SIGNOFF PASS, 29 checks pass: lock, rebuilt (4 of 4 views equal to the
committed ones), size, structure, placement, design, grid, crossings,
equiv, lvs, parasitics, electrical, slack, corners, macros, bench,
coverage, clocks, exceptions, constrained, sdc, power, ir, rtl, routing,
gatesim, drc, mutants, goals. Not applicable: frozen, antenna, levels,
faults, record (19 figures written to ``runs/signoff.csv``, not compared).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift
     - +19.1 / +19.1 / +667.4 ps
     - +155.7 / +155.7 / +743.1 ps
     - +218.2 / +218.2 / +783.3 ps
   * - hold slack, func / mbist / shift
     - +11.4 / +11.4 / +11.4 ps
     - +14.6 / +14.6 / +13.6 ps
     - +8.7 / +8.7 / +8.7 ps
   * - mean clock arrival of the ``clk`` registers (func)
     - 342.2 ps
     - 251.9 ps
     - 202.7 ps
   * - port flops, farthest from that mean (limit 44.45 ps)
     - 33.9 ps, 0 of 219 over
     - 26.7 ps, 0 over
     - 22.3 ps, 0 over
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 49.3 ps, 0 of 10,903 pins over
     - \-

Against run 10: setup at SS +19.1 ps against +22.0 ps, hold at FF +8.7 ps
against +9.1 ps, port skew at SS 33.9 ps against 26.2 ps (the farthest
port flop is ``u_bist.g_linebuf[7].u_collar.command_addr_q[7]``, 33.9 ps
after the mean; in the shift mode, whose limit is 500 ps, 40.8 ps), clock
pin slew 49.3 ps against 43.8 ps. The worst setup path at SS (func) runs
from ``u_linebuf.azimuth_a[0]`` to azimuth lane 0's ``s_sum_q[16]``; the
worst hold path at FF from ``u_azimuth.g_lane[1].u_lane.y_q[23]`` into the
transpose unit (runs/paths.rst). Other figures: 68,535 placed cells with
the macros (sign-off ``placement``; run 10: 68,663); utilisation 58.90%,
cell and macro area 29,087.5 um2; power 167.3 mW at TT on the workload
(estimate: the memories have a typical view only); static drop 0.97% on
VSS (estimate); wire 515,198 um; 0 router and 0 DRC markers; clock skew
92.6 ps as sign-off reports it (run 10: 136.1 ps).

Own checks
----------

``make own-final``, run by ``make signoff`` beside sign-off; every check but
the clock tree check passed, and every negative case failed as it should:

- ``check_floorplan``: all passed (the floorplan is run 10's).
- ``scan_flush.py``: PASS, all 16 chains of 785 to 786 flops flushed with
  256 alternating and 256 random bits on ``final.v``.
- ``reset_x.py``: PASS, control outputs known from edge 3 of each clock.
- ``check_slvt``: PASS, 0 of 68,535 cells.
- ``check_sram_paths``: PASS, worst functional read slack 164.7 ps, write
  177.7 ps at SS (estimates; run 10: 143.6 and 144.4 ps).
- ``check_clock_slew``: N/A, no SDC sets a clock-path transition
  (sign-off's ``clocks`` measured 49.3 ps at TT).
- ``check_clock_tree``: PASS at SS, FAIL at FF (2 failures); below.

Clock tree on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run 10 (SS / FF)
     - Limit (doc/plan.rst, "Clock tree")
   * - ``clk`` registers: mean, latest
     - 369.5, 438.2 ps
     - 218.2, 256.0 ps
     - 365.3, 468.2 / 215.0, 270.6 ps
     - latest 460 ps (SS), 290 ps (FF)
   * - ``clk`` registers: spread
     - 89.9 ps
     - 51.6 ps
     - 144.8 / 72.1 ps
     - 110 ps (SS), 80 ps (FF)
   * - gated / ungated registers, mean
     - 368.1 / 392.6 ps
     - 217.4 / 231.7 ps
     - 364.0 / 386.7 ps at SS
     - \-
   * - memory clock leads, line buffers
     - 23.7 to 51.4 ps, all inside
     - 12.9 to 28.2 ps; line buffer 5 under 15
     - 12.3 to 50.8 / -1.8 to 34.3 ps
     - 15 to 65 ps
   * - memory clock leads, transposes
     - 32.7 to 54.2 ps, all inside
     - 11.4 to 24.7 ps; transpose 7 under 15
     - 38.7 to 67.6 / 18.0 to 26.4 ps
     - 15 to 65 ps

What the figures show (read from the check's report, the ECO log and the
probes in runs/clock_tree.rst):

- Insertion and skew now meet their limits at both corners. The latest
  register at SS is a gated one (``u_transpose.word_q[252]``, 438.2 ps);
  the ECO's slew step no longer adds a stage below the tree's padding, and
  its port step fed two branches from earlier nets instead of eleven.
- 16 of 18 leads are inside the window at both corners. Line buffer 5
  (40.0 ps at SS, 12.9 ps at FF) and transpose 7 (39.1 and 11.4 ps) ended
  13.8 and 14.3 ps at SS below the leads the step planned before the first
  route (53.8 and 53.4 ps), and 10.1 and 8.0 ps at FF. Line buffers 0 and
  2 and transpose 2 fell by as much and stayed inside. A later probe of
  this layout found the causes (runs/clock_tree.rst, "What the lead plans
  missed on runs 11 and 12"): the plans counted a delay buffer at the tree
  stage's 24 ps, where the buffers at the taps take 28.5 ps on the mean at
  SS, and a tree level's gain as the arrival beside the tap, while the
  three taps moved onto ``clknet_2_1_0_clk_regs`` took that net from 2
  loads to 5 and got the clock 16.5 ps later. Commit cf0e9fe planned the
  leads again at the start of each later pass; run 12 tried it, and it
  did not hold (runs/backend_run12.rst); it was taken out again.

Hand-off views
--------------

``make -j4 views-build`` ran on this run's final database in the clone (all
steps passed). The three Liberty files differ from run 10's and were
committed under ``views/`` (commit 6096a96); the LEF is unchanged. ``make
views-integration`` passed on the committed views: at SS setup 49.4 ps and
hold 30.7 ps at worst, at FF setup 218.2 ps and hold 14.0 ps; the LEF's 136
south pins in fabric order on M5.
