Runs
====

Each decisive run of the flow has a short record in this folder. Each names
the tree and the make command it was run from. Slack is in ps at the slow
corner (SS) unless the row says otherwise, and area is the design area that
OpenROAD reports, macros included. A dash means the figure did not exist at
that stage.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit and run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - ``sizing.rst``
     - e05eb4b and f6bd8d2, ``make synth``
     - synthesis (P = 12 and 10)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,518 at P = 10
   * - ``skeleton_place.rst``
     - no commit yet, skeleton top, ``make place``
     - placement, ideal clocks
     - -170.5
     - -38,184
     - \-
     - \-
     - \-
     - 25,849
   * - ``rtl_place.rst``
     - f425bac with the flow uncommitted, ``make place``
     - placement, ideal clocks, crossings not constrained
     - -124.1 (+16.1 inside clk)
     - -8,687.1
     - \-
     - \-
     - \-
     - 28,263
   * - ``backend_route.rst``
     - 5d13867 placement with the back-end flow uncommitted,
       ``make route`` and the stream of ``make gds``
     - routed with 5 router markers, ``final.gds`` streamed, sign-off FAIL
       (rtl, routing, ir, drc, slack, clocks, electrical)
     - +71.3 (SS), +304.1 (FF), timed without wire parasitics; sign-off
       -785.4 on a ``scan_in`` to SI path
     - 0
     - -59.5 (SS), -47.4 (FF)
     - none
     - 5 router markers
     - 29,592
   * - ``backend_signoff.rst``
     - bd28a04 (flow) on the frozen RTL; ``make place stitch cts
       global-route route``, then ``make signoff ECO=0 RECORD=1``
     - routed, 0 router markers, ``final.gds``; ECO stage stops (DRT-1231);
       sign-off FAIL (slack, clocks, electrical open; the rest pass)
     - -19.4 (SS, sign-off, 2 endpoints); global route -34.1 after repair
     - -22.8 (flow extraction)
     - -9.8 (SS), -16.1 (FF)
     - none
     - 0 router markers, 0 deck markers judged
     - 29,531
   * - ``backend_eco.rst``, run 1
     - 81ae691 from a clean checkout, ``make signoff RECORD=1``
     - ECO stage routed the whole block again, 0 router markers,
       ``final.gds``; sign-off FAIL (slack and electrical open, clocks met)
     - -20.6 (SS, sign-off, 3 endpoints)
     - -45.3 (flow extraction)
     - +14.8 (SS), +0.1 (FF)
     - none
     - 0 router markers, 0 deck markers judged
     - 29,418.6 (sign-off's cell and macro area)
   * - ``backend_eco.rst``, run 2
     - b97aa8f in the same clone (ECO stage and later only),
       ``make signoff RECORD=1``
     - as run 1; sign-off FAIL (hold at FF open; setup, clocks and
       electrical met)
     - +9.1 (SS, sign-off)
     - 0
     - +11.2 (SS), -1.7 (FF; -1.8 in shift)
     - none
     - 0 router markers, 0 deck markers judged
     - 29,413.4 (sign-off's cell and macro area)
   * - ``backend_eco.rst``, run 3
     - c722c44 in the same clone (ECO stage and later only),
       ``make signoff RECORD=1``; the change was taken back
     - as run 1; sign-off FAIL (hold in shift -38.5 ps at FF on 38
       endpoints, -0.2 ps in func; the rest pass)
     - +16.6 (SS, sign-off)
     - 0
     - -18.0 (SS), -38.5 (FF), sign-off, shift mode
     - none
     - 0 router markers
     - \-
   * - ``clock_tree.rst``
     - 05e8e5d and the commits before it, ``make global-route`` in
       ``build/flow``
     - global route, repaired, no overflow
     - -6.1 (SS, global-route parasitics)
     - -37.9
     - +14.3 (SS), -7.2 (FF)
     - none
     - \-
     - \-
   * - ``backend_tree.rst``, tries 1 to 3
     - 410103d, 18ee9a6 and e489099 in one clean clone (built to global
       route at a1f871a), ``make signoff RECORD=1``
     - try 1: ECO stopped (GRT-0703), routed database kept; try 2: ECO
       passed its own timing in one pass, sign-off stopped after 15 checks
       (structure and slack failed); try 3: stopped in the ECO for the
       chain-end fix
     - routed -28.4 (SS); try 2: +5.0 (ECO), sign-off -2.3 on ``scan_out[3]``
     - -63.2 routed
     - try 2: +2.6 (FF, ECO), sign-off -22.2 (SS), -13.4 (FF)
     - none
     - 0 router markers
     - \-
   * - ``backend_tree.rst``, try 4 and run 4
     - af84fe9 in the same clone from the scan stitch on; ``make signoff
       RECORD=1`` stopped in the ECO stage (DRT-1231 twice), then ``make
       signoff ECO=0 RECORD=1``
     - routed, 0 router markers, ``final.gds`` of the routed database;
       sign-off FAIL (slack, clocks, electrical; 24 checks pass)
     - -18.6 (SS, sign-off, 10 endpoints)
     - -53.3 route stage
     - -1.0 (SS), -15.1 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,073.6 (sign-off's cell and macro area)
   * - ``backend_run5.rst``
     - 15593db in a clean clone, ``make signoff RECORD=1`` (the make
       processes stopped and started again around the ECO stage)
     - ECO loop PASS after three passes with full routes; sign-off FAIL
       (clocks: port skew; 26 checks pass)
     - +15.8 (SS, sign-off)
     - 0
     - +17.0 (SS), +8.9 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,116.0 (sign-off's cell and macro area)
   * - ``backend_run7.rst``
     - 2c734b3 in a clean clone, ``make signoff RECORD=1``
     - ECO loop PASS after two passes with full routes; sign-off FAIL
       (clocks: port skew of one flop at SS; 27 checks pass)
     - +11.1 (SS, sign-off)
     - 0
     - +24.4 (SS), +8.6 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,110.6 (sign-off's cell and macro area)
   * - ``backend_run8.rst``
     - 9f56b6a in a clean clone, ``make signoff RECORD=1``; release run on
       the same build with the met pending row removed
     - ECO loop PASS after two passes with full routes; sign-off FAIL only
       on the stale ``sva:clocks`` pending row (27 checks pass, port skew
       met); release run on the same build SIGNOFF PASS (30 checks)
     - +6.3 (SS, sign-off)
     - 0
     - +19.3 (SS), +8.8 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,111.7 (sign-off's cell and macro area)
   * - ``backend_run10.rst``
     - 1f6dc5c in a clean clone, ``make gds THREADS=12``; views committed
       (45ae8a8) and ``make signoff RECORD=1 THREADS=12`` on the same build
     - ECO loop PASS after two passes with full routes; SIGNOFF PASS (29
       checks); own clock tree check FAIL
     - +22.0 (SS, sign-off)
     - 0
     - +10.6 (SS), +9.1 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,098.7 (sign-off's cell and macro area)
   * - ``backend_run11.rst``
     - run 10's clone at 1c4f8e8, ``make gds THREADS=12`` (the ECO stage
       and the GDS rebuilt); views committed (6096a96) and ``make signoff
       RECORD=1 THREADS=12`` on the same build
     - ECO loop PASS after two passes with full routes; SIGNOFF PASS (29
       checks); own clock tree check FAIL at FF on two memory leads
     - +19.1 (SS, sign-off)
     - 0
     - +11.4 (SS), +8.7 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,087.5 (sign-off's cell and macro area)
   * - ``backend_run12.rst``
     - cf0e9fe in a fresh clone with run 10's build through the route
       stage, ``make gds THREADS=12``
     - ECO stopped in its third pass (OpenROAD signal 11), with five
       memory leads outside the window after its second; routed database
       kept, no sign-off; the change taken out again (``flow/eco.tcl`` is
       1c4f8e8's)
     - \-
     - \-
     - \-
     - none
     - \-
     - \-
   * - ``backend_run13.rst``
     - 3c8e436 from a clean checkout, ``make gds THREADS=12``; ``make
       signoff RECORD=1 THREADS=12`` at 9b94be8, ``make release`` at
       7250a54 (release 1.1)
     - ECO loop PASS after two passes with full routes; SIGNOFF PASS (29
       checks, four modes); own clock tree check FAIL at FF on two memory
       leads; layout equal to run 11's
     - +19.1 (SS, sign-off)
     - 0
     - +11.4 (SS), +8.7 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,087.5 (sign-off's cell and macro area)
   * - ``backend_run14.rst``
     - a35e258 from a clean checkout, ``make gds THREADS=12``; views
       committed (a37d61c) and ``make signoff RECORD=1 THREADS=12`` at
       a37d61c on the same build, ``make release`` at fe0dd9d (release 1.2)
     - ECO loop PASS after one pass with a full route; SIGNOFF PASS (29
       checks, four modes, crossing hold timed in shift and capture, BIST
       select free in func and mbist); release run SIGNOFF PASS (30
       checks); own clock tree check FAIL at SS on one memory lead
       (transpose 6, 65.1 ps)
     - +12.2 (SS, sign-off)
     - 0
     - +7.5 (SS), +3.2 (FF), sign-off
     - none
     - 0 router markers, 0 deck markers judged
     - 29,355.6 (sign-off's cell and macro area)
   * - ``eco_clamp_counts.rst``
     - e8cb76d (patch, route) and dc51151 (repair) in the working tree, on
       the base that ``make base`` rebuilt from 06e6b82 (equal to run 13)
     - ECO routed with 4 router markers; the repair step unfinished at the
       session's end; sign-off on the routed ECO (see the record)
     - -169.2 (flow extraction, route step)
     - -2,208.3
     - -18.0 (SS), -5.2 (FF), flow extraction
     - none
     - 4 router markers
     - \-
   * - ``clock_tree.rst``, "Lead plans with every edit counted"
     - scratch clone of 3ebe973 (``make route THREADS=12``, route reports
       equal to run 10's) with the lead step of that section in
       ``flow/eco.tcl``, ``make gds THREADS=3``
     - ECO stage stopped at its first repair with EST-0104; routed database
       kept, no sign-off; the step not taken into the flow
     - 0.0 (flow extraction, route stage)
     - 0
     - -21.8 (SS), -22.0 (FF), route stage
     - none
     - 0 router markers
     - \-

The first routed run (``backend_route.rst``) is superseded. Its routed slack
figures (+71.3 ps setup, -59.5 ps hold) were timed without wire parasitics,
an error of the flow's extraction that the second routed run
(``backend_signoff.rst``, signed off without the ECO stage) found and fixed
(doc/flow.rst, "Routing").

Run 14 is the last run from a clean checkout end to end (``make gds
THREADS=12`` from synthesis to the GDS): the RTL and constraints as they
stand, clamp counts included, the layout that the README describes and
the build of release 1.2 (doc/release.rst). Run 13 is the build of release
1.1 (commit 06e6b82). Its layout equals run 11's: the
stages are deterministic at a fixed thread count, and the changes since run
11 (the crossing exceptions, the capture mode) changed no repair. Runs 11 and
12 kept run 10's stages through the route stage and rebuilt only the ECO
stage and the GDS. Release 1.0 (commit db9e72e) is run 8's build of
commit 9f56b6a.

``clamp_full_frame.rst`` records a bench run rather than a flow run: one
1,024 by 1,024 frame whose clamp counts pass 65,535, at commit 7fc5665.
``eco_patch.png`` shows the cells of the first ECO's patch (red) on the
release 1.1 layout, drawn by ``eco/patch_image.py`` from the route step's
database (``make eco-image`` draws it from a final ECO).

CI
--

``.ci/run`` runs ``make ci`` (README, "Using it"). Each row below is one
run of it, and every one passed. Since commit 1f6dc5c the two groups of
``make ci`` run side by side, and before it they ran one after the other.

.. list-table::
   :header-rows: 1

   * - Commit
     - Conditions
     - Time
   * - f58c5c5
     - clean clone, idle machine, groups one after the other
     - 28 min 37 s, of which sign-off's ``mutants`` about 7 min
   * - 1f6dc5c
     - clean clone with an empty ``HOME``, beside a flow run at 12 threads
       (``.ci/run`` under ``nice``)
     - 18 min 3 s
   * - 351af9b
     - clean clone with an empty ``HOME``, idle machine
     - 18 min 19 s
   * - d9de704
     - clean clone with an empty ``HOME``, beside an ECO stage at 12 threads
     - 13 min 46 s
   * - 717e2eb
     - clean clone with an empty ``HOME``, otherwise idle machine
     - 11 min 15 s
   * - cbaaafe
     - clean clone with an empty ``HOME``, beside the release 1.1 build at
       12 threads (``.ci/run`` under ``nice``); the capture SDC checked
       with the other modes
     - 27 min 21 s
   * - 06e6b82 (release 1.1)
     - clean clone with an empty ``HOME``, otherwise idle machine
     - 16 min 9 s
   * - e8cb76d (RTL 1.2)
     - clean clone with an empty ``HOME``, beside the ECO patch step at 12
       threads (``.ci/run`` under ``choom``)
     - 20 min 47 s
   * - 87a1865 (running count as an increment)
     - clean clone with an empty ``HOME``, beside the second ECO's patch
       step at 12 threads (``.ci/run`` under ``choom``); exit status not
       kept, the log ends on the last own check with no make error
     - 13 min 34 s
   * - fe0dd9d (run 14's records)
     - clean clone with an empty ``HOME``, beside ``make release`` on run
       14's build (``.ci/run`` under ``nice``)
     - 24 min 9 s
