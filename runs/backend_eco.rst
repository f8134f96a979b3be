Clean-checkout runs with the ECO stage
======================================

Three runs of ``make signoff RECORD=1`` in a fresh clone of the repository
(``build/`` empty at the first, 8 threads), one for each version of the ECO
stage. The RTL is the frozen RTL of commit 1884d5b in all three.

1. Commit 81ae691: the whole flow from synthesis to ``final.gds``, the whole
   sign-off and the project's own checks, from the clean checkout.
2. Commit b97aa8f, in the same clone after ``git pull``: that commit
   changed only ``flow/eco.tcl`` and ``signoff/pending``, so make ran the
   ECO stage, the stream, the sign-off and the own checks again; every
   stage before the ECO kept its database.
3. Commit c722c44, in the same clone after ``git pull`` (``flow/eco.tcl``
   and ``signoff/pending`` changed), the same way.

The flow in the repository is that of run 2: run 3's change made hold
worse and was taken back (below).

Every database up to ``8_route.odb`` of run 1 is byte for byte the one of
the second routed run (runs/backend_signoff.rst; ``8_route.spef`` differs
only in its date line), so the flow repeats exactly at 8 threads.

Run 1: commit 81ae691
---------------------

Stage times (file times of the logs): synthesis to placement 7 minutes,
stitch and clock tree 6, global route 7, detailed route and extraction 42,
ECO 44, stream under a minute: 1 hour 46 minutes from an empty ``build/`` to
``final.gds``. Sign-off took 18 minutes and the own checks 10.

ECO stage
~~~~~~~~~

The incremental detailed route of the earlier version stopped twice with
DRT-1231 (runs/backend_signoff.rst, "ECO"). In this version every signal net
loses its wires after the incremental global route, and the router routes
the whole block on the guides, as at the route stage. From
``logs/9_eco.log``:

- clock leaf split: 1 net, 1 buffer; port flops: 2 gates fed from earlier
  nets (``u_bist.g_transpose[7].u_collar.u_bypass_gate`` by 100.4 ps,
  ``u_transpose.u_gate_out`` by 45.8 ps) and 1 delay buffer, which took the
  port flops from 389.8 to 444.7 ps to 411.7 to 444.7 ps (mean 427.5, route
  stage's parasitics);
- ``repair_design``: 24 slew violations found (25% margin), 5 cells
  resized, 18 buffers; ``repair_timing -setup``: -19.4 to -1.9 ps, then
  RSZ-0062 (unable to repair all); ``repair_timing -hold``: 784 endpoints,
  1,104 hold buffers;
- 1,991 nets changed, 74,666 signal nets routed again; the router's
  passes left 19,165, 1,926, 1,187, 15 and then 0 markers, in 38 minutes
  (peak 31 GB);
- the flow's extraction after it (``reports/9_eco.rpt``): setup -20.6 ps at
  SS (TNS -45.3), hold +14.8 ps at SS and +0.1 ps at FF, 1 slew violation,
  port flops 418.7 to 454.1 ps around a mean of 431.4.

Sign-off
~~~~~~~~

``SIGNOFF FAIL sva (not signed off): 24 passed; failed: clocks; open: slack,
electrical``. ``lock`` was N/A (the clone has no locked copy beside it to
compare with), as were ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` (19 figures written to ``runs/signoff.csv``).
``clocks`` failed only on its ``signoff/pending`` row, under which nothing
failed any more (port flops 38.8 ps from their mean at SS, limit 44.45;
clock-pin slew 42.5 ps at TT, limit 60); the row is removed. Open, with the
tool's lines::

    OPEN  slack        52 of 54 items passed
      setup/func/SS: -0.020568 ns (at least 0), u_bist.g_transpose[7].u_collar.g_wide.u_sram.u_ram/rd_out[120]
        to u_bist.g_transpose[7].u_collar.mismatch_q$_SDFF_PP0_/D; 3 of 23205 endpoints miss, by 0.04528 ns in all
      setup/mbist/SS: the same path; 3 of 23221 endpoints miss
    OPEN  electrical   16 of 19 items passed
      slew/func/SS: 1 pins over; worst wire18336/Y 0.3473 ns (at most 0.32)
      slew/mbist/SS and slew/shift/SS: the same pin

Hold was met in every mode and corner (worst +0.1 ps at FF). Other figures:
0 router markers, 0 judged deck markers, static drop 0.94% (estimate:
typical-only memory power), power 167.80 mW (estimate), 74,112 placed cells
with the macros.

Own checks (``make own-final`` within ``make signoff``): all passed, each
with its bad input failing; SRAM paths at SS, extracted: worst read 95.4 ps,
worst write 312.0 ps (limit 45 ps; estimate).

Diagnosis and changes (commit b97aa8f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup. The three endpoints are the BIST compare flops of transposes 7, 6
and 4, reached from the memory's read data through the 128-bit compare
(467 ps of logic). From the sign-off path: the memory's clock pin is at
556.4 ps, behind ``macro_clock_buffer_17`` (``BUFx4``) and the tree's delay
buffer ``macro_clock_delay_17`` (``BUFx2``, 111.2 ps and 193 ps of slew into
the pin's 25 fF), while the compare flop's clock is at 399.8 ps. A session
on ``final.odb`` with ``final.spef`` read each memory's clock arrival and
worst slacks at SS: transposes 4 to 7 at 527 to 557 ps, the other 14
memories at 431 to 461 ps; reads of transposes 4 to 7 at -20.6 to +2.5 ps,
their writes at 97 to 109 ps. The memory clocks are the tree's (the delay
rounds overshoot, runs/backend_signoff.rst, "Clock tree"), and the ECO
stage now sizes the buffer at each such memory's clock pin within its
family, choosing the size that gives the largest of the smaller of read and
write slack (read hold at FF kept above the hold margin). On the route
stage's parasitics this gave: transpose 4 ``BUFx5`` (read 1.9 to 45.8 ps,
write 88.4 to 48.6), transpose 5 ``BUFx5`` (7.8 to 51.7, 93.0 to 53.2),
transpose 6 ``BUFx3`` (-3.4 to 25.4, 51.0 to 24.9), transpose 7 ``BUFx8``
(-19.4 to 34.0, 85.6 to 37.1); transpose 3 (17.8 and 32.8) kept its
``BUFx2``.

Slew. ``wire18336`` is a ``BUFx2`` that the ECO's own ``repair_design``
inserted ahead of ``scan_out[2]`` (it is not in ``8_route.odb``). The route
stage's SPEF has no wires for the net it creates, so the session timed it
with no wire (EST-0027, 41 ps of slew); placement estimates read 34.7 fF of
wire and 300 ps. The ECO stage now runs ``repair_design`` a second time on
placement estimates for every net (same margins), then reads the SPEF again
for the timing repair. A trial run to the point before routing found 13
slew violations in that second pass (5 cells resized, 11 buffers) and then
needed 620 hold buffers.

A first try at the second pass estimated every net on the global route
instead (``estimate_parasitics -global_routing`` after the incremental
global route): it stopped with RSZ-0074 (``Failed to build tree from
global routes for pin 'load_slew1580/Y' ... found route to 1 pins, expected
20``) and was replaced.

Run 2: commit b97aa8f
---------------------

The ECO stage took 47 minutes, 40 of them in the detailed route (markers
after each pass: 19,214, 2,013, 1,127, 11, 1, 1, 0; peak 32 GB); sign-off
18 minutes. From ``logs/9_eco.log``: the clock and port-flop steps as in run
1; the memory clock drivers sized as listed above (transpose 3 kept);
``repair_design`` on the SPEF as in run 1 (24 violations, 5 resized, 18
buffers) and again on placement estimates (13 violations, 5 resized, 11
buffers); ``repair_timing -setup`` from -3.7 to +12.7 ps; ``repair_timing
-hold``: 729 endpoints, 620 hold buffers to a 10 ps margin; 1,851 nets
changed, 74,574 routed again, 0 router markers. The flow's extraction
after it: setup +9.1 ps at SS, hold +11.2 ps at SS and -1.8 ps at FF (TNS
-3.4), no slew or capacitance violation, port flops 418.5 to 453.9 ps
around 431.8.

Sign-off: ``SIGNOFF FAIL sva (not signed off): 25 passed; failed:
electrical; open: slack``. ``electrical`` failed only on its pending row,
under which nothing failed (no pin over the slew limit); the row is removed.
``clocks`` passed (port flops 38.9 ps from their mean at SS, clock-pin slew
45.8 ps at TT). Setup passed in every mode and corner (worst +9.1 ps at SS,
a path through a memory: estimate). Open::

    OPEN  slack        51 of 54 items passed
      hold/func/FF: -0.001673 ns (at least 0), u_azimuth.g_lane[0].u_lane.y_q[22]$_DFF_P_/QN
        to u_transpose.even_beat_q[22]$_DFF_P_/D; 1 of 23203 endpoints miss
      hold/mbist/FF: the same path; 1 of 23219 endpoints miss
      hold/shift/FF: -0.001758 ns, u_bist.g_transpose[0].u_collar.bypass_q[126]$_DFF_P_/QN
        to u_bist.g_transpose[1].u_collar.bypass_q[123]$_DFF_P_/SI; 2 of 26829 endpoints miss

The stage repaired hold to a 10 ps margin with the new nets on placement
estimates and lost 11.8 ps to routing at FF (run 1, whose new nets had no
wire in the repair, lost 9.9). Other figures: 0 router markers, 0 judged
deck markers, static drop 0.94% (estimate), power 167.79 mW (estimate),
74,020 placed cells with the macros, cell area 11,155.2 um2 and macro area
18,258.2 um2. ``runs/signoff.csv`` holds this run's 19 figures
(``--record``).

Own checks: all passed, each with its bad input failing.

Run 3: commit c722c44
---------------------

The one change: the ECO stage repaired hold to 20 ps
(``eco_hold_margin_ps``) in place of the 10 ps of the earlier stages. From
``logs/9_eco.log``: ``repair_timing -hold`` found 12,424 endpoints under the
20 ps margin and inserted 4,325 hold buffers; 19,915 nets changed and 83,560
signal nets were routed again, with 0 router markers at the end. The flow's
extraction after it (``reports/9_eco.rpt``): setup +16.6 ps at SS, hold
-18.0 ps at SS (TNS -91.3) and -38.5 ps at FF (TNS -1,054.6), no slew or
capacitance violation, port flops 420.7 to 447.7 ps around 433.2.

The repair itself had stopped short: it ended at -53.8 ps against the
margin with RSZ-0064 (``Unable to repair all hold checks within margin``),
its worst endpoint the SI pin of ``u_bist.g_transpose[6].u_collar.bypass_q
[67]``. Those SI pins are fed, along the scan chain, from the bypass flops of
transpose 7's collar, whose clock gate the port-flop step moves 100.4 ps
earlier (the same move as in runs 1 and 2, where the repair to 10 ps did
mend these paths). Why the repair gave up at 20 ps and not at 10 was not
found.

Sign-off: ``SIGNOFF FAIL sva (not signed off): 26 passed; failed: slack``
(``electrical`` and ``clocks`` passed with no pending row; setup +16.6 ps
at SS; 83,006 placed cells; 169.99 mW, estimate). The tool's lines::

    FAIL  slack        49 of 54 items passed
      hold/func/FF: -0.000192 ns, u_range.g_lane[1].u_lane.g_digit[4].remainder_sum_q[10]$_DFF_P_/QN
        to u_transpose.word_q[169]$_DFF_P_/SI; 1 of 23203 endpoints miss
      hold/mbist/FF: the same path
      hold/shift/SS: -0.018041 ns, u_bist.g_transpose[7].u_collar.bypass_q[10]$_DFF_P_/QN
        to u_bist.g_transpose[6].u_collar.bypass_q[81]$_DFF_P_/SI; 14 of 26829 endpoints miss
      hold/shift/TT: -0.03306 ns, the same path; 36 endpoints miss
      hold/shift/FF: -0.038545 ns, the same path; 38 endpoints miss

So the wider margin took func and mbist to -0.2 ps at FF and broke shift,
at the cost of about 9,000 more cells. This run's ``runs/signoff.csv`` was not
kept.

The 20 ps margin is taken back: ``flow/eco.tcl`` is again that of commit
b97aa8f (run 2), whose figures stand in ``runs/signoff.csv``, the README
and ``signoff/pending``.

Picture and paths
-----------------

``runs/routed.png`` is run 2's ``final.def`` drawn by ``flow/image.py``
(``make routed-image``), scaled to 800 by 400 pixels with 64 colours.
``runs/paths.rst`` holds run 2's worst path of each mode, corner and check,
cut by ``scripts/path_excerpts.py`` from sign-off's reports.
