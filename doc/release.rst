====================
SVA engine: releases
====================

A release of ``sva`` is a commit whose build from a clean checkout passes
sign-off (``signoff run signoff/sva.toml``: SIGNOFF PASS) and sign-off's
release bars (``signoff run signoff/sva.toml --release``), with the views
of that build (``make views``) and its LEF and Liberty committed under
``views/``, held to the rebuilt ones by ``[[rebuilt]]`` in
``signoff/sva.toml``. The project's own checks run on the same build; a
miss among them stands in ``signoff/pending`` and in the open list below.

Release 1.2
===========

Commit
------

Release 1.2 is commit 093e360, the commit that adds this section. Its flow, RTL and constraints are those of
commit a35e258. The commits after a35e258 up to the release change the
bench (tests that the RTL passes), the capture report's scan hop check
(``scripts/report_capture.tcl``, ``mk/reports.mk``), the committed views
(a37d61c, this build's), records, ``signoff/pending`` and documents, and no
input of a flow stage.

The build: clean-checkout run 14 (runs/backend_run14.rst), commit a35e258
cloned afresh, with the locked files beside it, and run with ``make gds
THREADS=12`` from synthesis to the GDS without interruption on 2026-12-29
from 08:09 to 11:14 UTC.

What changed since 1.1
----------------------

- Two clamp counts, registers 0x15 to 0x1A (doc/interface.rst, register
  map; doc/plan.rst, "Clamp counts"), laid out from synthesis.
- COMMIT.COPYING reads 1 from the ring cycle after an accepted commit or
  BIST start until the copy has ended, and a commit is held while a
  transfer waits for its load (doc/interface.rst, "Staging and commit").
- ``in_ready``, ``out_valid``, ``bist_done``, ``bist_fail`` and
  ``ring_out_valid`` are low from the cycle in which their domain's
  synchronized reset is asserted (doc/plan.rst, "Resets").
- The crossing hold exceptions apply in func and mbist only, so shift,
  capture and the flow's repair time the 63 ``ring_clk`` to ``clk``
  crossing endpoints for hold with the clocks in phase.
- No case analysis on the BIST select register ``u_bist.select_q``: its
  paths are timed at 889 ps in func and mbist.
- The MBIST host procedure waits for one STATUS read with ENABLED 0 and
  IDLE 1, and starts again on BIST_REFUSED (doc/integration.rst, "MBIST").

Verdict
-------

- ``make signoff RECORD=1 THREADS=12`` on that build at commit a37d61c:
  SIGNOFF PASS, 29 checks, ``lock`` and ``rebuilt`` among them, in func,
  mbist, shift and capture. The target exited with an error because the
  own clock tree check failed at SS (open list).
- ``make release`` on the same build at commit fe0dd9d: SIGNOFF PASS with
  the release bars, 30 checks passing, ``lock``, ``rebuilt`` and ``record``
  (21 items) among them; frozen, antenna, levels and faults not applicable.
  It ran from 16:25 to 17:12 UTC.

Figures (run 14; sign-off's, on extracted parasitics)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift / capture
     - +12.2 / +12.2 / +305.6 / +305.6 ps
     - +159.3 / +159.3 / +506.5 / +506.5 ps
     - +212.3 / +212.3 / +614.7 / +614.7 ps
   * - hold slack, every mode
     - +7.5 ps
     - +7.1 ps
     - +3.2 ps

Port flops within 38.9 ps of the mean clock latency at worst (limit 44.45
ps); clock pin slew 47.8 ps at TT (limit 60). Cells: 62,657 synthesized,
70,424 placed with the 18 macros; utilisation 59.44% of the core; die
328.32 x 164.16 um. Power 167.6 mW at TT on the workload and static drop
0.89% (both estimates, since the memories have a typical view only). 0
router markers and 0 judged deck markers; LVS traces metal to cell pins
(ASAP7 has no device deck). Hold buffers over the flow: 3,358.

What was run
------------

- Sign-off, whole, on the build: the recorded run and the release run
  (above). ``gatesim`` ran the bench's runs on the synthesized and on the
  final netlist.
- The own checks of ``make own-final``, each with its negative case: the
  floorplan, pin and chain check, the scan flush of all 16 chains (PASS),
  the four-state reset simulation (PASS), the SLVT share (0 of 70,424), the
  SRAM path slack at SS (read 156.8 ps, write 205.2 ps; estimates), the
  clock-path slew check (N/A: no SDC sets a clock-path transition) and the
  clock tree check (FAIL at SS, open list).
- ``make capture-report`` and ``make capture-report-negative`` on the final
  database: PASS, and FAIL on the bad input as it should.
- ``make views-build``, ``make views-integration`` and ``make
  views-integration-negative`` on the committed views: passed at SS with
  setup 53.0 ps and hold 37.0 ps at worst, at FF with 212.3 ps and 0.1 ps;
  the negative cases failed as they should.
- Scratch OpenSTA sessions, not part of ``make``, on the crossing
  endpoints and on the BIST select's paths (runs/backend_run14.rst, "The
  repaired exceptions on this layout").

What was not run
----------------

- No top-level router has read the LEF, and the integration check times
  func only at the top, not shift or capture.
- The memories have no layout in the GDS and a typical timing view only;
  every figure through them is an estimate.
- No lead repair ran after the route on this layout.

Open list
---------

- The project's clock tree check misses the memory lead window at SS on
  transpose 6 (65.1 ps, above 65 ps). Insertion and spread meet their
  limits at both corners, and every lead is inside at FF.
  ``signoff/pending`` lists the item.
- Hold margins are thin: +3.2 ps at FF in the block, and +0.1 ps at
  ``scan_out[14]`` at FF in the integration check's minimal top.
- Hold buffers: 3,358 over the flow, against the plan's expectation of
  about 3,000.
- Size: 62,657 cells synthesized and 70,424 placed, against the
  requirements' estimate of about 48,000 placed cells (doc/plan.rst,
  "Sizing").
- The surviving mutant and the limits of ``test=scan`` stand as in release
  1.0 (its open list below).
- OpenSTA passes no clock edge through a clock gate that case analysis
  holds open, so ``make capture-report`` cannot time the 1,664 collar
  bypass registers in capture. Sign-off times them, and the flow's SDC
  repairs them.
- The ECO stage routes the whole block again when its incremental route
  gives up (67.2 minutes in run 14).

Contents
--------

- The commit, the run record (runs/backend_run14.rst), ``runs/signoff.csv``
  and ``runs/paths.rst`` from that run.
- The views of ``make views`` (``build/views/``): GDS, netlist, scan chain
  description, LEF, Liberty at SS, TT and FF, SPEF, and the SDC of each of
  the four modes. The LEF and Liberty are committed under ``views/``; GDS,
  netlist and SPEF are rebuilt by ``make signoff`` or ``make views`` from
  the commit and are not committed.

Release 1.1
===========

Commit
------

Release 1.1 is commit 06e6b82, the commit that adds this section.
Its flow is that of commit 3c8e436. The commits after 3c8e436 up to the
release change the capture mode's SDC list in ``signoff/sva.toml``
(9b94be8), scripts that no stage runs (``scripts/report_capture*.tcl``,
``scripts/path_excerpts.py``, ``mk/reports.mk`` and its include in the
Makefile), the own row of ``signoff/pending``, records and documents, and no
input of a flow stage. The views
under ``views/`` are unchanged since commit 6096a96, because this build
rebuilt them equal.

The build: clean-checkout run 13 (runs/backend_run13.rst), commit 3c8e436
cloned afresh, with the locked files beside it, and run with ``make gds
THREADS=12`` from synthesis to the GDS without interruption on 2026-12-28
from 00:43 to 03:13 UTC. Its layout equals run 11's.

What changed since 1.0
----------------------

- Scan capture is timed. The locked limits add the mode ``capture``
  (``test_mode`` 1, ``scan_en`` 0, ``clk`` and ``ring_clk`` at 10 ns, every
  port at 5 ns), ``constraints/sva_capture.sdc`` constrains it, and
  sign-off times it at SS, TT and FF. ``make capture-report`` shows that the
  flow's SDC, which leaves ``test_mode`` free, times every capture hold
  endpoint with the same slack, so repair sees them.
- The crossing exceptions end at the D pin of each source's own
  destination register, so no scan hop into a synchronizer's first stage
  or a bus register, and no path inside one clock, is excepted. Sign-off's
  note on false paths inside one clock is gone.
- The clock tree: run 10's tree stage (the ungated leaves' padding ahead of
  their drivers, legal positions at each step) and run 11's ECO stage
  (larger leaf drivers, tree-level feeds for the memory taps). Insertion
  and spread now meet the limits at both corners, and two memory leads
  remain under 15 ps at FF (release 1.0: insertion and spread over their
  limits at SS, one lead outside at SS and five at FF).
- The README is cut to the design, the targets and the hand-off. The
  history of runs is in runs/README.rst.

Verdict
-------

- ``make signoff RECORD=1 THREADS=12`` on that build at commit 9b94be8:
  SIGNOFF PASS, 29 checks, ``lock`` and ``rebuilt`` among them, in func,
  mbist, shift and capture. The target exited 2 because the own clock tree
  check failed at FF (open list). A first run at commit 679d5ac was stopped
  after ``slack`` failed the capture mode's setup on the ``scan_in`` paths
  (-352.7 ps at SS), which the scan SDC's bound caused; commit 9b94be8 has
  capture read its own SDC alone (runs/backend_run13.rst).
- ``make release`` on the same build at commit 7250a54: SIGNOFF PASS with
  the release bars (``report.json``: release true), 30 checks passing,
  ``lock``, ``rebuilt`` and ``record`` among them; frozen, antenna, levels
  and faults not applicable. It ran from 04:06 to 04:38 UTC.

Figures (run 13; sign-off's, on extracted parasitics)
-----------------------------------------------------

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
   * - port flops of ``clk`` in func, farthest from the mean (limit 44.45
       ps)
     - 33.9 ps
     - 26.7 ps
     - 22.3 ps
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 49.3 ps
     - \-

Cells: 61,122 synthesized, 68,535 placed with the 18 macros; utilisation
58.90% of the core; die 328.32 x 164.16 um. Power 167.3 mW at TT on the
workload and static drop 0.97% (both estimates, since the memories have a
typical view only). 0 router markers and 0 judged deck markers; LVS traces
metal to cell pins (ASAP7 has no device deck). Hold buffers over the flow:
3,043.

What was run
------------

- Sign-off, whole, on the build: the recorded run and the release run
  (above). ``gatesim`` ran the bench's runs on the synthesized and on the
  final netlist.
- The own checks of ``make own-final``, each with its negative case: the
  floorplan, pin and chain check, the scan flush of all 16 chains (PASS),
  the four-state reset simulation (PASS), the SLVT share (0 of 68,535), the
  SRAM path slack at SS (read 164.7 ps, write 177.7 ps; estimates), the
  clock-path slew check (N/A: no SDC sets a clock-path transition) and the
  clock tree check (FAIL at FF, open list).
- ``make capture-report`` and ``make capture-report-negative`` on the final
  database: PASS, and FAIL on the bad input as it should.
- ``make views-build`` (the views equal the committed ones), and ``make
  views-integration`` and ``make views-integration-negative`` on the
  committed views: passed at SS with setup 49.4 ps and hold 30.7 ps at
  worst, at FF with 218.2 ps and 14.0 ps; the negative cases failed as they
  should.

What was not run
----------------

- No top-level router has read the LEF, and the integration check times
  func only at the top, not shift or capture.
- The memories have no layout in the GDS and a typical timing view only;
  every figure through them is an estimate.
- The memory lead step of runs/clock_tree.rst, "Lead plans with every edit
  counted", was not routed: its scratch ECO stage stopped with EST-0104.

Open list
---------

- The project's clock tree check misses the memory lead window at FF on
  line buffer 5 (12.9 ps) and transpose 7 (11.4 ps), under 15 ps. Insertion
  and spread meet their limits at both corners, and every lead is inside at
  SS. ``signoff/pending`` lists the item with its attempts.
- Hold buffers: 3,043 over the flow, against the plan's expectation of
  about 3,000.
- Size: 61,122 cells synthesized and 68,535 placed, against the
  requirements' estimate of about 48,000 placed cells (doc/plan.rst,
  "Sizing").
- The surviving mutant and the limits of ``test=scan`` stand as in release
  1.0 (its open list below).
- OpenSTA passes no clock edge through a clock gate that case analysis
  holds open, so ``make capture-report`` cannot time the 1,664 collar
  bypass registers in capture. Sign-off times them, and the flow's SDC
  repairs them.
- The ECO stage routes the whole block again in each pass (41.4 and 35.6
  minutes in run 13).

Contents
--------

- The commit, the run record (runs/backend_run13.rst), ``runs/signoff.csv``
  and ``runs/paths.rst`` from that run.
- The views of ``make views`` (``build/views/``): GDS, netlist, scan chain
  description, LEF, Liberty at SS, TT and FF, SPEF, and the SDC of each of
  the four modes. The LEF and Liberty are committed under ``views/``; GDS,
  netlist and SPEF are rebuilt by ``make signoff`` or ``make views`` from
  the commit and are not committed.

Release 1.0
===========

Commit
------

Release 1.0 is commit db9e72e, the commit that adds this section.
Its flow is that of commit 9f56b6a;
the commits after 9f56b6a up to the release change records, the views
under ``views/``, ``[[rebuilt]]`` in ``signoff/sva.toml``, the Makefile's
``signoff`` target (which now builds the views first) and
``signoff/pending``, and no input of a flow stage.

The build: clean-checkout run 8 (runs/backend_run8.rst), commit 9f56b6a
cloned afresh and run with ``make signoff RECORD=1 THREADS=8`` from
synthesis to the own checks without interruption, on 2026-12-27 from
00:06 UTC.

Verdict
-------

- ``make signoff`` on that build: SIGNOFF FAIL, 27 checks passing and
  ``clocks`` failing on one item only, ``pending/*``: "nothing fails under
  the pending row sva:clocks: remove the row". All of ``clocks``'s port
  skew, tree and slew items passed. The row was removed in commit bf802fa.
- ``signoff run signoff/sva.toml --release`` on the same build, with that
  row removed and the views committed (``make release`` in the clone):
  SIGNOFF PASS, 30 checks passing, ``rebuilt`` (the committed LEF and
  Liberty equal the rebuilt ones) and ``record`` (the figures within 2% of
  ``runs/signoff.csv``) among them; frozen, antenna, levels and faults not
  applicable. The release bars were met (``report.json``: release true).
  It ran from 04:55 to 05:36 UTC beside the own checks and a CI check.

Figures (run 8; sign-off's, on extracted parasitics)
----------------------------------------------------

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
   * - port flops, farthest from the mean clock latency (limit 44.45 ps)
     - 32.4 ps
     - 22.3 ps
     - 19.5 ps
   * - clock pin slew (limit 60 ps at TT)
     - \-
     - 42.7 ps
     - \-

Cells: 61,122 synthesized, 68,799 placed with the 18 macros; utilisation
58.95% of the core; die 328.32 x 164.16 um. Power 167.6 mW at TT on the
workload and static drop 0.96% (both estimates, since the memories have a
typical view only). 0 router markers and 0 judged deck markers; LVS traces
metal to cell pins (ASAP7 has no device deck). Hold buffers over the flow:
3,190.

What was run
------------

- Sign-off, whole, twice on the build: the recorded run and the release
  run (above). ``gatesim`` ran the bench's runs, March C- on all 18 macros
  among them, on the synthesized and on the final netlist (``final.v``).
- The own checks of ``make own-final`` on ``final.odb``, ``final.v`` and
  ``final.spef`` of the build: the floorplan, pin and chain check
  (passed, with its negative cases), the scan flush of all 16 chains on
  ``final.v`` (PASS), the four-state reset simulation of ``final.v``
  (PASS), the SLVT share (0 of 68,799 cells), the SRAM path slack at SS
  (read 140.7 ps, write 97.4 ps; estimates), the clock-path slew check (N/A:
  no SDC sets a clock-path transition; sign-off measured 42.7 ps at TT) and
  the clock tree check (FAIL, below), each script with its negative case,
  all of which failed as they should.
- ``make views-build`` on the build (4 threads, in the clone), and
  ``make views-integration`` and ``make views-integration-negative`` on the
  committed views: the integration check passed, at SS setup 27.5 ps and
  hold 34.6 ps at worst, at FF setup 201.4 ps and hold 20.0 ps; the LEF's
  136 south pins in fabric order on M5; its negative case fails as it
  should.

What was not run
----------------

- No top-level router has read the LEF, and the integration check does not
  time shift mode at the top.
- No mode SDC times scan capture (``test_mode`` 1, ``scan_en`` 0).
- The memories have no layout in the GDS and a typical timing view only;
  every figure through them is an estimate.

Contents
--------

- The commit, the run record (runs/backend_run8.rst) and ``runs/signoff.csv``
  from that run.
- The views of ``make views`` (``build/views/``): GDS, netlist, scan chain
  description, LEF, Liberty at SS, TT and FF, SPEF, the mode SDCs. The LEF
  and Liberty are committed under ``views/``; GDS, netlist and SPEF are
  rebuilt by ``make signoff`` or ``make views`` from the commit and are
  not committed.
- The documents: doc/integration.rst, doc/ring_map.rst, doc/interface.rst
  and this file.

Open list
---------

- The project's clock tree check (``scripts/check_clock_tree.tcl``) misses
  the limits of doc/plan.rst, "Clock tree": at SS the latest register is
  462.0 ps (460), the spread 134.4 ps (110) and one memory lead 66.1 ps (15
  to 65); at FF five memory leads lie at 7.1 to 14.3 ps. The ungated
  registers end 25.3 ps behind the gated ones at SS. Causes and a
  tree-stage fix judged at global route are in runs/clock_tree.rst; the
  fix is committed after this release and has not been routed or signed
  off. ``signoff/pending`` lists the item.
- Hold buffers: 3,190 over the flow, against the plan's expectation of
  about 3,000.
- Size: 61,122 cells synthesized and 68,799 placed, against the
  requirements' estimate of about 48,000 placed cells (doc/plan.rst,
  "Sizing").
- The memories have a typical Liberty view only, so every timing, power
  and drop figure through them, the block's Liberty included, is an
  estimate; they have no layout in the GDS.
- No mode SDC times scan capture, and the integration check does not time
  shift mode at the top.
- One mutant of sign-off's draw survives the bench (29 of 30 caught, 1
  proved equivalent, 20 of 20 in control logic, in sign-off's ``mutants``
  with the ``test=scan`` run). It inverts the test enable at the SE pin of
  the bypass clock gate in line-buffer collar 2, so the bypass register is
  also clocked while ``test_mode`` is low, and the read data differs only in
  the first cycle after ``test_mode`` rises. The interface document makes
  ``test_mode`` a static pin, and the specification does not say what the
  bypass holds when test mode is entered, so no bench check can tell the two
  apart. ``tests/formal/run.sh`` (``make formal``, part of ``make ci``)
  proves the mutant collar equal to the original at ``rdata`` and ``fail``
  while ``test_mode`` keeps its first value, and finds the counterexample
  when ``test_mode`` may change. In the proof a one-word memory stands in
  for the macro. The other two former survivors are caught. March C- must
  leave every macro word at zero in ``test=bist`` and ``test=scan``, which
  the inverted background register of line-buffer collar 6 breaks with 256
  words of ones. The ``scan`` case carries a range triplet whose rounding
  needs the carry that the stuck term of range lane 1 drops
  (``ROUNDING_CARRY`` in ``model/make_cases.py``, also among the solver
  vectors).
- ``test=scan`` drives ``test_mode`` and ``scan_en`` at RTL. It covers shift
  and capture, BIST in test mode, a frame in test mode, and a check that no
  macro is enabled and no word changes in test mode. In BIST every collar
  fails, because each read returns the bypass with the read's address and
  ``ce`` folded in. The chains are stitched only in the layout, so at RTL
  the shift just opens the clock gates, and the chains themselves are
  exercised only by the scan shift script (``scripts/scan_flush.py``). The
  data of the frame in test mode is checked only to differ from the
  functional output, because the bypass follows the units' write registers
  cycle by cycle, which the specification does not fix. Sign-off's
  ``gatesim`` runs the case on the synthesized and the final netlist.
- The ECO stage routes the whole block again in each pass (62 and 70
  minutes in run 8); the cause of DRT-1231 on its incremental route was
  not found.
