Clean-checkout run 7: the ECO stage on sign-off's port reference
================================================================

Commit 2c734b3, cloned afresh into a folder outside the working tree, and
run with ``make signoff RECORD=1 THREADS=8`` without interruption, from
synthesis to the own checks (18:09 to 22:42 UTC). A run of the same flow
(commit da8cc4d, run 6) had reached the ECO stage's first route when its
machine was stopped; nothing of it was kept. The locked files stood beside
the clone, so sign-off's ``lock`` check ran. Sign-off: SIGNOFF FAIL, 27
checks pass, ``clocks`` fails on the port skew of one flop at SS.
``runs/signoff.csv``, ``runs/paths.rst`` and ``runs/routed.png`` come from
this run.

What the run changed against run 5 (runs/backend_run5.rst, commit 15593db)
---------------------------------------------------------------------------

- The ECO stage balances the port flops on sign-off's reference, the mean
  latency of all ``clk`` registers in ``func`` (commit 8888750), instead of
  the port flops' own mean.
- The ECO stage repairs setup to a margin of 10 ps (commit f6742d4).
- The route's SPEF is read again without STA-1648 and STA-1650 after the
  memory lead step removes delay buffers (commit 426dd88), so the stage
  passes the flow's log check unattended; it did.

Synthesis, placement, the tree stage, global route and detailed route gave
the same reports as run 5 (``7_cts_tree.rpt``, ``8_global_route*.rpt`` and
``8_route.rpt`` read here and in run 5's record: the same figures).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Minutes
     - Figures
   * - synthesis to placement
     - 11
     - 61,122 cells synthesized (sign-off's count)
   * - scan stitch, clock tree
     - 10
     - 2,134 hold buffers; ``clk`` insertion mean 398.5 ps, latest 452.0
       ps, spread 95.9 ps (gated 397.5 ps, ungated 418.6 ps mean); memory
       leads 21.8 to 53.3 ps (placement estimates); setup +40.7 ps, hold
       -4.1 ps at FF
   * - global route
     - 8
     - no overflow; 441 hold buffers; after repair setup -6.4 ps (TNS
       -15.9 ps), hold +13.9 ps at SS, -1.6 ps at FF
   * - detailed route and extraction
     - 61
     - 0 router markers; setup -3.7 ps (TNS -6.7 ps), hold -0.5 ps at FF,
       9 slew violations (the flow's own timing on its extraction)
   * - ECO, before its first route
     - 8
     - 49 clock leaves over 55 ps split (64 buffers); memory leads: 1
       delay buffer added, 13 removed; port flops: reference 338.4 ps, 19
       branches fed from earlier nets (by 36 to 74 ps), 1 delay buffer,
       port flops 303.1 to 370.8 ps (236 of 237 timed); 12 violations
   * - ECO, pass 1
     - 59
     - 570 hold buffers, 4,076 nets changed; full route 55.3 min, 0
       markers; after it setup +13.9 ps, hold -2.2 ps at SS and -0.4 ps
       at FF, 3 slew violations: 5 violations left
   * - ECO, pass 2
     - 63
     - 81 hold buffers, 452 nets changed; full route 59.7 min, 0 markers;
       after it setup +11.1 ps, hold +24.4 ps at SS and +8.6 ps at FF, no
       slew or capacitance violation: PASS after 2 passes
   * - GDS, sign-off
     - 30
     - SIGNOFF FAIL, 27 checks pass, ``clocks`` fails
   * - own checks
     - 22
     - all pass but the clock tree check

The ECO stage's incremental detailed route gave up in both passes and the
whole block was routed again (65,200 and 68,602 nets), as in run 5; each
route took 10 to 15 minutes longer than in run 5 on this machine. The own
checks ran beside the views build and the scratch ECO run below.

Hold buffers over the whole flow: 2,134 at the tree stage, 441 at global
route and 651 in the ECO's two passes, 3,226 in all (run 5: 3,137).

Sign-off
--------

SIGNOFF FAIL, 27 checks pass: lock, size, structure, placement, design,
equiv, grid, crossings, parasitics, electrical, corners, slack, lvs,
coverage, macros, exceptions, constrained, sdc, bench, routing, gatesim,
rtl, power, ir, drc, mutants, goals. Failed: ``clocks``. Not applicable:
frozen, antenna, rebuilt, levels, faults, record (written).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift
     - +11.1 / +20.8 / +664.8 ps
     - +139.9 / +139.9 / +742.1 ps
     - +203.3 / +203.3 / +782.5 ps
   * - hold slack, func / mbist / shift
     - +25.2 / +25.2 / +24.4 ps
     - +16.6 / +16.6 / +16.6 ps
     - +8.6 / +8.6 / +8.6 ps
   * - mean clock arrival of the ``clk`` registers (func)
     - 336.4 ps
     - 247.2 ps
     - 198.2 ps
   * - port flops, farthest from that mean (limit 44.45 ps)
     - 51.2 ps, 1 of 219 over
     - 33.3 ps, 0 over
     - 23.0 ps, 0 over
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 41.9 ps, 0 pins over
     - \-

Other figures: 68,793 placed cells with the macros (sign-off
``placement``); utilisation 58.94%, cell and macro area 29,110.6 um2; power 167.6 mW at TT on the workload (estimate: the
memories have a typical view only); static drop 0.96% on VDD (estimate);
wire 517,465 um; 0 router and 0 DRC markers; clock skew 125.2 ps as
sign-off reports it. Against run 5 the port skew at SS fell from 70.9 ps
(63 of 219 over) to 51.2 ps (1 over), at TT from 49.7 ps to 33.3 ps.

The miss: one port flop
-----------------------

The one port register over the limit is ``u_sync_rst.first_q``, the first
flop of the core reset synchronizer, at 387.6 ps against the mean of 336.4
ps. Sign-off counts it because ``rst_n`` has an input budget on ``clk``
(constraints/sva_budgets.sdc). The ECO stage's list of port flops
(``port_registers`` in flow/eco.tcl) took the fanout of the stream inputs
and ``scan_in`` and the fanin of the outputs, and left ``rst_n`` out, so the
stage never measured that flop; the other 218 all lie within the limit.

Commit 5429bbd adds ``rst_n`` to that list. Its ECO stage was run
in a scratch folder on this run's routed database (4 threads, outside
``make``, not a clean-checkout run): before its first route it found 238
port flops (237 timed) and fed one more leaf from an earlier net,
``eco_leaf_buffer_3013379`` by 41.9 ps from ``clknet_6_53__leaf_clk_regs``;
the rest of its port step was the same as this run's, and its first pass
inserted 530 hold buffers (570 in this run). Its first route was started and not waited
for, so its routed passes and sign-off have no figures.

Own checks
----------

``make own-final`` on the same database (the make target exited 2, since
the clock tree check failed):

- ``check_floorplan``: all passed (utilization 54.08% at floorplan, 18
  macros, 136 south pins in fabric order, 12,566 scan flops, 16 chains of
  785 to 786 flops, SLVT 0%, routing up to M7); its negative cases fail as
  they should.
- ``scan_flush.py``: PASS, all 16 chains flushed with 256 alternating and
  256 random bits on ``final.v``; negative case fails.
- ``reset_x.py``: PASS, control outputs known from edge 3 of each clock;
  negative case fails.
- ``check_slvt``: PASS, 0 of 68,793 cells; negative case fails.
- ``check_sram_paths``: PASS, worst functional read slack 145.3 ps, write
  95.8 ps at SS (estimates); negative case fails.
- ``check_clock_slew``: N/A, no SDC sets a clock-path transition (sign-off's
  ``clocks`` measured 41.9 ps at TT).
- ``check_clock_tree``: FAIL; negative case fails as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit (doc/plan.rst, "Clock tree")
   * - ``clk`` registers: mean, latest
     - 363.2, 461.1 ps
     - 213.4, 266.6 ps
     - latest 460 ps (SS), 290 ps (FF)
   * - ``clk`` registers: spread
     - 133.8 ps
     - 76.9 ps
     - 110 ps (SS), 80 ps (FF)
   * - gated / ungated registers, mean
     - 361.7 / 387.3 ps
     - 212.4 / 228.8 ps
     - \-
   * - memory clock leads
     - 23.6 to 66.4 ps; transpose 6 outside
     - 8.3 to 33.2 ps; 5 outside
     - 15 to 65 ps

The latest register at SS, ``u_bist.g_transpose[2].u_collar.command_addr_q[3]``,
is the one of run 5, behind the ECO stage's clock slew buffer on its leaf.
The ungated registers now end 25.6 ps behind the gated branches at SS
(46.5 ps in run 5), since the port step fed 19 of their leaves from earlier
nets; the reading of runs/clock_tree.rst ("Why the ungated registers end
late") stands. The memory leads at FF are as in run 5 (set to 40 ps at SS).

Hand-off views of this database
-------------------------------

``make views-build THREADS=4`` was run on this run's final database in the
clone, and ``make views-integration VIEWS_COMMITTED=build/views`` passed on
those views: at SS setup 30.2 ps and hold 34.5 ps at worst, at FF setup
203.7 ps and hold 20.0 ps; the LEF's 136 south pins in fabric order on M5.
The views are of a database that is not signed off and were not committed.
