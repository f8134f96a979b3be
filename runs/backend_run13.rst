Run 13: release 1.1 build from a clean checkout
================================================

Commit 3c8e436 was cloned afresh into a folder outside the working tree,
with the locked files beside it, and ``make gds THREADS=12`` ran there from
synthesis to the GDS without interruption (00:43 to 03:13 UTC, 2 h 30 min).
The hand-off views were built in the clone (``make -j4 views-build``, 3
minutes) and equal the committed ones (``make views-check``: LEF and the
three Liberty files unchanged), so no views commit was needed. The clone
was brought to commit 9b94be8 (scripts, documents and the capture mode's
SDC list in ``signoff/sva.toml``, none of them read by a stage; make rebuilt
nothing) and ``make signoff RECORD=1 THREADS=12`` ran there (03:33 to 04:03
UTC). ``runs/signoff.csv`` and ``runs/paths.rst`` were committed from it
(commit 7250a54), the clone brought to that commit, and ``make release``
ran (below).

What changed against run 11
---------------------------

- The crossing exceptions end at the D pins of each source's own
  destination register (commit 9a162bd). The hop of chain 6 from
  ``u_ring.status_ack_q`` into ``u_ring.u_sync_status_request.first_q``
  (positions 279 and 280, both ``ring_clk``) is now timed for setup and hold
  in every mode and in the flow.
- A fourth mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0, both clocks at
  10 ns), is timed at SS, TT and FF (commits 56dabd5 and 9b94be8).
- The ECO stage is run 11's (commit 1c4f8e8). The lead step tried for this
  release stopped the ECO stage in a scratch run and is not in it
  (runs/clock_tree.rst, "Lead plans with every edit counted").

The placement, stitch, tree, global-route and route reports are identical
to those of a scratch build of commit 3ebe973 made the same day on the same
machine, whose route-stage figures equal run 10's, and the ECO stage made
the same edits as run 11's (387 and 97 hold buffers, 2,514 and 492 nets
changed, the same passes). The narrower
exceptions changed no repair, since the hops they uncover had hold slack to
spare (50.7 ps at FF for the ``status_ack_q`` hop). The layout, and so the
picture ``runs/routed.png``, is run 11's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (12 threads)
     - Finished (UTC)
     - Figures
   * - synthesis to placement
     - 00:51
     - 61,122 cells synthesized
   * - scan stitch, clock tree
     - 01:00
     - 2,147 hold buffers
   * - global route
     - 01:06
     - no overflow; 412 hold buffers
   * - detailed route and extraction
     - 01:43
     - 0 router markers; setup 0.0 ps, hold -21.8 ps at SS and -22.0 ps
       at FF (the flow's own timing)
   * - ECO, pass 1
     - 02:34
     - 387 hold buffers; full route 41.4 min; after it setup +13.0 ps, hold
       -8.5 ps at SS and +4.1 ps at FF
   * - ECO, pass 2
     - 03:12
     - 97 hold buffers; full route 35.6 min; setup +13.6 ps, hold +11.4 ps
       at SS and +8.7 ps at FF, no slew or capacitance violation: PASS
   * - GDS
     - 03:13
     - ``final.gds``

The first ``make signoff RECORD=1`` (03:19, at commit 679d5ac) was stopped
after its ``slack`` check failed 3 of 72 items: setup in ``capture`` at SS,
TT and FF, -352.7 ps at SS on ``scan_in[1]`` into
``u_bist.g_linebuf[5].u_collar.read_check_q`` SI. The capture mode then read
``sva_scan.sdc`` as well, whose ``set_max_delay 5000`` on ``scan_in`` came
on top of the 5 ns input delay that the locked limits give every port in
capture:

::

   5.0000    5.3704 v input external delay
             5.6207   data arrival time
   5.0000    5.0000   max_delay
             5.2680   data required time
            -0.3527   slack (VIOLATED)

Commit 9b94be8 has the capture mode read its own SDC alone, as shift does.

Sign-off
--------

``make signoff RECORD=1`` at commit 9b94be8: SIGNOFF PASS, 29 checks
passing, ``lock`` and ``rebuilt`` among them. Not applicable: frozen,
antenna, levels, faults, record (19 figures written to
``runs/signoff.csv``). The ``make signoff`` target exited 2, because the
own clock tree check failed at FF (below). Sign-off's ``exceptions`` check
carries no note: the note of the earlier builds on the false paths inside
one clock (``constraints/sva_common.sdc:34``) is gone. It counts 19
exceptions, all with a reason and all matching paths, and 888 excepted
endpoints (run 11: 17 and 680; the count of endpoints now includes the
capture mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift / capture
     - +19.1 / +19.1 / +667.4 / +667.4 ps
     - +155.7 / +155.7 / +743.1 / +743.1 ps
     - +218.2 / +218.2 / +783.3 / +783.3 ps
   * - hold slack, func / mbist / shift / capture
     - +11.4 ps in every mode
     - +14.6 / +14.6 / +13.6 / +13.6 ps
     - +8.7 ps in every mode
   * - port flops of ``clk``, farthest from the mean (func limit 44.45 ps)
     - 33.9 ps (func), 40.8 ps (capture, limit 500 ps)
     - 26.7 ps (func), 30.4 ps (capture)
     - 22.3 ps (func), 25.0 ps (capture)
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 49.3 ps, 0 of 10,903 pins over
     - \-

The worst capture paths are those of shift: the setup bound of 889 ps on
the crossing from ``u_ring.status_ack_q`` into
``u_ring.u_sync_status_ack.first_q`` (+667.4 ps at SS), and at FF the hold
path from ``u_range.g_lane[0].u_lane.u_sample_delay.stage_q[629]`` into the
SI pin of ``stage_q[389]`` (+8.7 ps). Other figures, all equal to run 11's:
68,535 placed cells, utilisation 58.90%, power 167.3 mW at TT on the
workload and static drop 0.97% (estimates: the memories have a typical
view only), wire 515,198 um, 0 router and 0 DRC markers, clock skew 92.6
ps as sign-off reports it.

Capture and scan hops (``make capture-report``)
-----------------------------------------------

On ``final.odb`` and ``final.spef`` of the build, in the clone at commit
9b94be8 (3 sessions, 4 threads):

::

   summary FF: 14039 capture hold endpoints under 30 ps (0 below 0 ps), 0 of them
     without a hold check in the flow SDC, 0 with more slack in the flow SDC
   summary SS: 37 capture hold endpoints under 30 ps (0 below 0 ps), 0 of them
     without a hold check in the flow SDC, 0 with more slack in the flow SDC
   WORST HOLD PATH FROM A COLLAR BYPASS REGISTER, FLOW SDC, FF
   slack 9.9 ps, from u_bist.g_transpose[0].u_collar.bypass_q[12]$_DFF_P_/QN
     to u_bist.g_transpose[0].u_collar.bypass_q[10]$_DFF_P_/SI
   hop u_ring.status_ack_q -> u_ring.u_sync_status_request.first_q$_SDFF_PP0_/SI:
     shift hold SS 119.4 ps, FF 50.7 ps; capture hold SS 119.4 ps, FF 50.7 ps;
     flow hold SS 119.4 ps, FF 50.7 ps
   summary scan hops: 107 SI pins with a driver, 0 of them without a hold check
     in some mode, 0 without a setup check in some mode, 5 fed only from behind
     gates that a mode holds open
   report_capture: PASS

So every capture hold endpoint under 30 ps is timed by the flow's SDC with
the same slack, and repair saw it. OpenSTA passes no rising edge through a
clock gate whose SE or ENA case analysis holds at 1, so in capture it leaves
the 1,664 collar bypass registers unclocked, and in shift 11,659 registers;
the report notes them, and sign-off times them. ``make
capture-report-negative`` on the same database, with the earlier
cell-wide hold exception added to a copy of the constraints, failed as it
should: ``FAIL shift: hop from u_ring.status_ack_q into
u_ring.u_sync_status_request.first_q$_SDFF_PP0_/SI has no hold check at SS
and FF``.

Own checks
----------

``make own-final``, run by ``make signoff`` beside sign-off. Every check
but the clock tree check passed, and every negative case failed as it
should. The figures equal run 11's:

- ``check_floorplan``: all passed.
- ``scan_flush.py``: PASS, 16 chains of 785 to 786 flops, 256 alternating
  and 256 random bits each on ``final.v``.
- ``reset_x.py``: PASS, control outputs known from edge 3 of each clock.
- ``check_slvt``: PASS, 0 of 68,535 cells.
- ``check_sram_paths``: PASS, read 164.7 ps, write 177.7 ps at SS
  (estimates).
- ``check_clock_slew``: N/A, no SDC sets a clock-path transition.
- ``check_clock_tree``: PASS at SS (latest register 438.2 ps, spread 89.9
  ps, leads 23.7 to 54.2 ps); FAIL at FF on line buffer 5 (12.9 ps) and
  transpose 7 (11.4 ps) against 15 ps, with the latest register at 256.0
  ps and the spread 51.6 ps inside their limits.

Release
-------

``make release`` in the clone at commit 7250a54 (04:06 to 04:38 UTC, 31
minutes): SIGNOFF PASS with the release bars (``report.json``: release
true), 30 checks passing, ``lock``, ``rebuilt`` (the committed LEF and
Liberty equal the rebuilt ones) and ``record`` (21 items, the figures
within 2% of ``runs/signoff.csv``) among them; frozen, antenna, levels and
faults not applicable. ``make views-integration`` on the committed views
passed (SS: setup 49.4 ps, hold 30.7 ps at worst; FF: 218.2 ps and 14.0 ps;
136 south pins in fabric order), and ``make views-integration-negative``
failed on both bad inputs as it should.

What was not run
----------------

- The lead step of runs/clock_tree.rst, "Lead plans with every edit
  counted", was not routed: its scratch ECO stage stopped before the route.
- No top-level router has read the LEF. The integration check times func
  mode only.
