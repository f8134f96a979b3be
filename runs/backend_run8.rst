Clean-checkout run 8: the reset synchronizer among the port flops
=================================================================

Commit 9f56b6a, cloned afresh into a folder outside the working tree, and
run with ``make signoff RECORD=1 THREADS=8`` without interruption, from
synthesis to the own checks (00:06 to 05:20 UTC). The locked files stood
beside the clone, so sign-off's ``lock`` check ran. Sign-off: SIGNOFF FAIL, 27 checks
passing and ``clocks`` failing only on its stale pending row; the release
run on the same build, with that row removed: SIGNOFF PASS.
``runs/signoff.csv``, ``runs/paths.rst`` and ``runs/routed.png`` come from
this run.

What the run changed against run 7 (runs/backend_run7.rst, commit 2c734b3)
---------------------------------------------------------------------------

- The ECO stage's list of port flops takes in the fanout of ``rst_n``
  (commit 5429bbd), so that the reset synchronizer's first flop, the one
  port register over the limit in run 7, is balanced with the others.
- The commits between 2c734b3 and 9f56b6a changed records and the Makefile's
  ``release`` target only.

Synthesis, placement, the tree stage, global route and detailed route gave
the same reports as run 7 (``7_cts.rpt``, ``7_cts_tree.rpt``,
``8_global_route_repaired.rpt``, ``8_global_route_memory_leads.rpt`` and
``8_route.rpt`` compared with run 7's files: identical).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Minutes
     - Figures
   * - synthesis to placement
     - 13
     - 61,122 cells synthesized (sign-off's count)
   * - scan stitch, clock tree
     - 12
     - 2,134 hold buffers; ``clk`` insertion mean 398.5 ps, latest 452.0
       ps, spread 95.9 ps (gated 397.5 ps, ungated 418.6 ps mean);
       setup +40.7 ps, hold -4.1 ps at FF
   * - global route
     - 9
     - no overflow; 441 hold buffers; after repair setup -6.4 ps (TNS
       -15.9 ps), hold +13.9 ps at SS, -1.6 ps at FF
   * - detailed route and extraction
     - 69
     - 0 router markers; setup -3.7 ps (TNS -6.7 ps), hold -0.5 ps at FF,
       9 slew violations (the flow's own timing on its extraction)
   * - ECO, before its first route
     - 6
     - 49 clock leaves over 55 ps split (64 buffers); port flops:
       reference 338.4 ps, 20 branches fed from earlier nets (by 36 to 74
       ps; run 7: 19, the new one the reset synchronizer's leaf), 1 delay
       buffer, port flops 303.1 to 370.8 ps (237 of 238 timed); memory
       leads: 1 delay buffer added, 13 removed; 12 violations
   * - ECO, pass 1
     - 66
     - 530 hold buffers, 4,075 nets changed; full route 61.9 min, 0
       markers; after it setup +10.5 ps, hold -1.3 ps at SS and +0.1 ps
       at FF, 3 slew violations: 4 violations left
   * - ECO, pass 2
     - 73
     - 85 hold buffers, 541 nets changed; full route 69.6 min, 0 markers;
       after it setup +6.3 ps, hold +19.3 ps at SS and +8.8 ps at FF, no
       slew or capacitance violation: PASS after 2 passes
   * - GDS, sign-off
     - 39
     - SIGNOFF FAIL, 27 checks pass; ``clocks`` fails only on its pending
       row (below)
   * - own checks
     - 26
     - all pass but the clock tree check

As in runs 5 and 7, the ECO stage's incremental detailed route gave up in
each pass and the whole block was routed again (65,201 and 68,480 nets).

Hold buffers over the whole flow: 2,134 at the tree stage, 441 at global
route and 615 in the ECO's two passes (530 + 85), 3,190 in all (run 7:
3,226).

Sign-off
--------

SIGNOFF FAIL, 27 checks pass: lock, size, placement, structure, design,
grid, equiv, lvs, crossings, macros, parasitics, electrical, slack,
corners, coverage, bench, routing, exceptions, constrained, sdc, gatesim,
power, rtl, ir, drc, mutants, goals. Failed: ``clocks``, with 24 of its 25
items passing; the one failing item is ``pending/*``: "nothing fails under
the pending row sva:clocks: remove the row". Every port skew, tree and
slew item of ``clocks`` passed. Not applicable: frozen, antenna, rebuilt
(no ``[[rebuilt]]`` entry in the commit run), levels, faults, record
(written).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift
     - +6.3 / +20.4 / +663.6 ps
     - +137.8 / +137.8 / +741.2 ps
     - +201.0 / +201.0 / +781.7 ps
   * - hold slack, func / mbist / shift
     - +19.3 / +19.3 / +19.3 ps
     - +16.4 / +16.4 / +14.8 ps
     - +8.8 / +8.8 / +8.8 ps
   * - mean clock arrival of the ``clk`` registers (func)
     - 336.7 ps
     - 247.4 ps
     - 198.4 ps
   * - port flops, farthest from that mean (limit 44.45 ps)
     - 32.4 ps, 0 of 219 over
     - 22.3 ps, 0 over
     - 19.5 ps, 0 over
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 42.7 ps, 0 pins over
     - \-

The worst setup path at SS (func) runs from the ring's held configuration
register ``u_ring.held_config_q[58]`` to ``u_framer.current_data[12]``
(+6.3 ps, run 7: +11.1 ps on another path); the worst hold path at FF
into the address pin of line buffer 7's memory (+8.8 ps). Other figures:
68,799 placed cells with the macros (sign-off ``placement``); utilisation
58.95%, cell and macro area 29,111.7 um2; power 167.6 mW at TT on the
workload (estimate: the memories have a typical view only); static drop
0.96% on VDD (estimate); wire 517,461 um; 0 router and 0 DRC markers;
clock skew 125.8 ps as sign-off reports it.

The port skew that runs 5 and 7 missed is met at every corner: the reset
synchronizer's first flop, 51.2 ps after the mean in run 7, now lies
within the limit, and the farthest port register at SS is
``u_transpose.out_data_q[28]`` at 32.4 ps. The ``sva:clocks`` row of
``signoff/pending`` still stood in the commit that was run, and sign-off
fails a row under which nothing fails; it was removed after this run
(commit bf802fa). The release run below, on the same build with that row
removed, is the run that gives the verdict without it.

Own checks
----------

``make own-final`` on the same database (the make target exited 2, since
the clock tree check failed; it ran beside the views build, the release
run and a CI check of commit bf802fa):

- ``check_floorplan``: all passed (utilization 54.08% at floorplan, 18
  macros, 136 south pins in fabric order, 12,566 scan flops, 16 chains of
  785 to 786 flops, routing up to M7); its negative cases fail as they
  should.
- ``scan_flush.py``: PASS, all 16 chains flushed with 256 alternating and
  256 random bits on ``final.v``; negative case fails.
- ``reset_x.py``: PASS, control outputs known from edge 3 of each clock;
  negative case fails.
- ``check_slvt``: PASS, 0 of 68,799 cells; negative case fails.
- ``check_sram_paths``: PASS, worst functional read slack 140.7 ps, write
  97.4 ps at SS (estimates); negative case fails.
- ``check_clock_slew``: N/A, no SDC sets a clock-path transition
  (sign-off's ``clocks`` measured 42.7 ps at TT).
- ``check_clock_tree``: FAIL; negative case fails as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit (doc/plan.rst, "Clock tree")
   * - ``clk`` registers: mean, latest
     - 363.6, 462.0 ps
     - 213.5, 267.1 ps
     - latest 460 ps (SS), 290 ps (FF)
   * - ``clk`` registers: spread
     - 134.4 ps
     - 77.6 ps
     - 110 ps (SS), 80 ps (FF)
   * - gated / ungated registers, mean
     - 362.1 / 387.4 ps
     - 212.6 / 228.8 ps
     - \-
   * - memory clock leads
     - 20.4 to 66.1 ps; transpose 6 outside
     - 7.1 to 29.4 ps; 5 outside (line buffers 0, 2, 5, transposes 4, 5)
     - 15 to 65 ps

The figures are within 1 ps of run 7's: the latest register at SS is again
``u_bist.g_transpose[2].u_collar.command_addr_q[3]``, behind the ECO
stage's clock slew buffer on its leaf. The causes found since run 7, and
a tree-stage fix judged at global route, are in runs/clock_tree.rst
("Ungated leaves: where their lag comes from", "Memory leads at FF").

Hand-off views and release
--------------------------

``make views-build VIEWS_THREADS=4`` ran on this run's final database in
the clone while sign-off was running (all steps passed). The LEF and the
three Liberty files were committed under ``views/`` (commit bf802fa), and
``make views-integration`` passed on them: at SS setup 27.5 ps and hold
34.6 ps at worst, at FF setup 201.4 ps and hold 20.0 ps; the LEF's 136
south pins in fabric order on M5.

``make release`` then ran in the clone on the same build, with the
committed views, the ``[[rebuilt]]`` entries and ``signoff/pending`` of
commit bf802fa copied in (04:55 to 05:36 UTC): SIGNOFF PASS, 30 checks
passing, ``rebuilt`` (4 of 4 views equal) and ``record`` (21 of 21
figures within 2% of ``runs/signoff.csv``) among them; frozen, antenna,
levels and faults not applicable; the release bars met. This is release
1.0 (doc/release.rst).
