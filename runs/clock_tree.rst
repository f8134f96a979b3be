Clock tree rebuilt at the branch roots
======================================

The clean-checkout runs of runs/backend_eco.rst closed setup but left hold
at FF a few ps short, and their tree carried most of the block's extra
cells. These runs rebuilt the tree stage and judged each change at the tree
stage and at global route, in ``build/flow`` (8 threads), before any
detailed routing. Figures are the flow's own, at placement estimates (tree
stage) or global-route parasitics, slow corner unless marked.

Diagnosis
---------

In the baseline tree (run 2, commit b97aa8f) every register path began with
a chain of delay buffers. The builder's log shows where they came from::

    [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 625 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 38 delay buffers

The builder treats the 29 clock gates as macro sinks on a tree of their own,
estimates the latency below each, and pads the trunk ahead of the ungated
registers (nine ``BUFx16f`` in series before ``clkbuf_regs_0_clk``) and
ahead of most branches up to the latest one. The flow's own branch balance
then added ``BUFx2`` at the gates again. Traced from the port (a probe of
``7_cts.odb``): the range array's gate saw its clock at 237 ps behind two
balance buffers, the ungated registers' root at 283 ps behind nine delay
buffers, and every register ended at 467 to 545 ps. With 5% OCV on the
part of that path that launch and capture do not share, hold repair then
needed 6,817 buffers at the tree stage and 985 at global route.

A count of the tree stage's hold buffers by what they drive (a probe on
the first rebuilt tree) gave 3,414 on scan-in pins, 760 into logic, 326 on
data pins and 6 on memory addresses: the chains, ordered by place alone,
stepped between clock branches at almost every flop.

Changes
-------

1. Hold delay cells freed (``HB1xp67`` to ``HB4xp67``, barred by the
   ``*xp*`` pattern) from the tree stage on; placement repairs setup to 50
   ps and the tree stage to 40 ps.
2. ``-no_insertion_delay`` tried and dropped: the gates became leaves of
   the register tree six levels down, and the latest branch came 254 ps
   after the ungated registers (mean 446 ps, spread 126 ps).
3. The builder's delay chains removed after the tree is built, gates of
   branches over 200 flops sized to ``ICGx4``, late branches fed from an
   earlier net through a ``BUFx12`` at that net, every branch padded at
   its own root (the ungated registers leaf by leaf), memory clock buffers
   at their tap.
4. Scan order by branch inside 20 um stretches of each column
   (``flow/stitch.tcl``), and each chain ends on an ungated flop near its
   ``scan_out`` pin.
5. A correction of the memory clock leads at global route was tried and
   taken out: delay buffers inserted there stopped the legalizer (SIGFPE in
   ``dpl::Opendp::pointOffMacro``), and buffers added or bypassed by hand
   left the parasitics out of step (``[ERROR EST-0104] inconsistent
   parasitics state``). Global route now reports the leads only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (run 2)
     - Change 1
     - Changes 1, 3
     - Changes 1, 3, 4 (commit 05e8e5d)
   * - tree stage: mean / latest register of ``clk``
     - 491 / 545 ps
     - 480 / 538 ps
     - 401 / 452 ps
     - 399 / 452 ps
   * - tree stage: spread of ``clk`` registers
     - 77 ps
     - 90 ps
     - 96 ps
     - 96 ps
   * - tree stage: hold buffers
     - 6,817
     - 3,934
     - 3,924
     - 2,214
   * - tree stage: cells
     - 78,684
     - 75,811
     - 75,991
     - 74,281
   * - tree stage: setup WNS / hold WNS at FF
     - -25.6 / -0.1 ps
     - +0.3 / -0.7 ps
     - +18.2 / -6.7 ps
     - +28.6 / -6.5 ps
   * - global route before repair: setup WNS (TNS)
     - -61.8 (-2,136) ps
     - \-
     - -63.5 (-451) ps
     - -13.0 (-38) ps
   * - global route before repair: hold WNS (TNS) at FF
     - -36.6 (-2,333) ps
     - \-
     - -28.5 (-568) ps
     - -35.3 (-705) ps
   * - global route after repair: setup WNS (TNS)
     - -34.1 (-153) ps
     - \-
     - -69.8 (-218) ps
     - -6.1 (-38) ps
   * - global route after repair: hold WNS (TNS) at FF
     - -18.5 (-145) ps
     - \-
     - -4.8 (-52) ps
     - -7.2 (-12) ps
   * - global route: hold buffers
     - 985
     - \-
     - \-
     - 16

The column "Changes 1, 3" is the run with the memory buffers at their tap
and the tree stage's setup margin of 40 ps. Global route had no overflow in
any of them.

Open
----

- Insertion stays near 400 ps against the 300 ps that a BUFx12 tree on M5
  gives a block of this size. The range array's branch, five buffer levels
  below its gate, is the latest, and every other branch is padded to it.
- The spread of all registers is wider than the baseline's (96 against 77
  ps), from the spread inside the gated branches that the builder leaves
  (the line buffer's branch runs from 407 to 460 ps).
- Memory clock leads at global route run from -18 to +66 ps against the
  planned 40 ps: the tree stage sets them on placement estimates, and the
  correction at global route could not be made (change 5). See "Memory
  taps, third attempt" below.
- Detailed routing, the ECO stage and sign-off of this tree are the
  clean-checkout run recorded in runs/backend_tree.rst.

Memory taps, third attempt (commit 70a67b1)
-------------------------------------------

Tool lines and reports read: the SS clock path into three memories on the
tree-stage database of the clean-checkout try 4 of commit af84fe9
(``report_checks -format full_clock_expanded`` on placement estimates), and
``reports/7_cts_tree.rpt``, ``reports/8_global_route_memory_leads.rpt`` and
the own tree check of run 4 (runs/backend_tree.rst).

Diagnosis. The tree stage's delay buffers stood at the memory pin, so the
last ``BUFx2`` drove the pin's 25 fF and its wire: 141.7 ps at 193.8 ps of
slew into line buffer 0, 97.8 ps into transpose 1, against the 35 ps a
step that the stage assumed. A delay so dependent on the load moved with
every change of the wire: from the tree stage to the final layout the leads
moved by -37 to +38 ps, and 14 of 18 ended outside 15 to 65 ps. The
retap step never moved a memory, because no net of the tree was early
enough for the branch it measured (115 to 160 ps).

Fix. The delay buffers stand at the tap, ahead of the memory's ``BUFx12``,
each driving one buffer input (22.6 to 24.6 ps a buffer at SS on this tree;
step set to 24 ps); the ``BUFx12`` alone drives the wire and the pin. The
launch registers are those of the functional mode (74 of 86 for a line
buffer memory), as the own tree check counts them. The ECO stage sets each
lead again on extracted parasitics.

Scratch runs of ``flow/cts.tcl`` and ``flow/global_route.tcl`` on the
stitched database of that try (4 threads; not clean-checkout runs). In the
first, commit 70a67b1, the ``BUFx12`` drove the wire and the pin, and the
launch set was still all 86 registers; the pins then read 54 to 287 ps of
slew at SS on global-route parasitics, so commit 15593db puts a ``BUFx6f``
at each pin, at the end of the wire.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - af84fe9 (try 4)
     - 70a67b1 (scratch)
     - 15593db (scratch)
   * - memory clock lead, tree stage after repair, placement estimates
     - -0.4 to 52.5 ps, 8 of 18 outside 15 to 65 ps
     - 24.0 to 48.8 ps, none outside
     - 21.8 to 53.3 ps, none outside
   * - memory clock lead, global-route estimates
     - -20.0 to 32.1 ps, 10 outside
     - -8.2 to 78.8 ps, 8 outside
     - -9.8 to 68.3 ps, 6 outside
   * - memory clock pin slew, global-route estimates
     - \-
     - 54 to 287 ps
     - 43.5 to 45.4 ps
   * - register insertion, mean and latest; spread (tree stage)
     - 398.5, 452.1; 96.1 ps
     - 398.5, 452.1; 96.1 ps
     - 398.5, 452.1; 96.1 ps
   * - global route after repair: setup WNS (TNS); hold WNS at FF
     - -19.8 (-165.6); -7.0 ps
     - \-
     - -6.4 (-15.9); -1.6 ps

The try-4 column comes from 8 threads, the scratch runs from 4, so their
global-route slacks are not strictly comparable. Global route still moves
the leads by up to -30 and +30 ps, mostly on the long wires from the taps
to transposes 0 and 3 to 5 and to line buffers 1 and 3. The step that sets
them on extracted parasitics is in the ECO stage; its first run is the
clean-checkout run of commit 15593db (runs/backend_tree.rst).

Why the ungated registers end late (reading of run 5, commit 15593db)
---------------------------------------------------------------------

Reports read: ``reports/7_cts_tree.rpt`` and the own tree check
(``scripts/check_clock_tree.tcl``) on the final layout of the
clean-checkout run 5 (runs/backend_run5.rst). No run was made for this
reading.

.. list-table::
   :header-rows: 1

   * - ``clk`` registers, mean arrival at SS
     - tree stage, placement estimates
     - final layout, extracted parasitics
   * - gated branches
     - 397.5 ps
     - 361.6 ps
   * - ungated registers (625)
     - 418.6 ps
     - 408.1 ps (latest 462.3 ps)
   * - ungated behind gated
     - 21.1 ps
     - 46.5 ps

The gated branches come out about 36 ps faster on the routed parasitics
than the tree stage estimated, the ungated registers about 10 ps faster;
the ECO stage's leaf splits also fall mostly on the collars' flops, which
are ungated. The ungated registers, a small share of all registers, thus
end about 46 ps behind the mean, and they hold most of the port flops and
the chain ends. That lag is the cause both of sign-off's port skew miss in
run 5 (70.9 ps at SS against 44.45 ps) and of the own check's spread and
latest-register misses (128.0 ps against 110 ps, 462.3 ps against 460 ps).
The ECO stage of commit 8888750 balances the port flops on sign-off's own
reference (the mean of all ``clk`` registers in ``func``), which narrows
the port skew; it does not move the ungated registers as a whole. Building
the ungated leaves to the gated branches' routed delay, rather than to
their placement estimate, is the fix that this reading points to; it has
not been tried.

Ungated leaves: where their lag comes from (probes of run 7)
------------------------------------------------------------

Read and run: probes (OpenROAD scripts outside the repository, 2 to 4
threads) on the databases of the clean-checkout run 7 of commit 2c734b3
(runs/backend_run7.rst): ``8_route.odb`` timed once on placement estimates
(the tree stage's wire model) and once on ``8_route.spef``, every clock
buffer output and register clock pin at SS; the delay of each ``BUFx2``
delay buffer that drives register clock pins, on ``7_cts.odb`` (estimates)
and on ``8_route.odb`` with its SPEF; the tree stage's log
(``CTS balance round``). Run 8's tree stage gave the same reports as run
7's, so the probes stand for it too.

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, mean arrival
     - placement estimates
     - extracted (route stage)
     - change
   * - gated registers (9,995 of the functional mode)
     - 393.4 ps
     - 362.5 ps
     - -30.9 ps
   * - ungated registers (625)
     - 420.4 ps
     - 395.3 ps
     - -25.2 ps
   * - other tree buffers, most of them below the clock gates (1,833)
     - 380.3 ps
     - 352.3 ps
     - -28.0 ps
   * - ungated tree buffers (112)
     - 292.7 ps
     - 268.5 ps
     - -24.2 ps
   * - ``BUFx2`` delay buffers driving register clock pins (67), their own delay
     - 52.1 ps
     - 51.5 ps
     - -0.6 ps

Two findings, one refuting the reading above:

- The ungated registers are late already on the tree stage's own
  estimates: 21.1 ps behind the gated ones after its repair (418.6 against
  397.5 ps), 27.0 ps on the same wire model at the route stage. The wire
  model's error adds only 5.7 ps to that on the routed layout. The reading
  "Why the ungated registers end late" took the lag for an effect of
  extraction; it is mostly the tree stage's own.
- Its cause is in the branch balance. Each ungated leaf was padded with
  delay buffers placed at its flops, so the first ``BUFx2`` drove the
  leaf's wire and flops: 52.1 ps at SS, against the 30 ps step
  (``branch_delay_step_ps``) by which the first round counts its buffers.
  The later rounds only add, so each padded leaf ended about 20 ps past
  the target. The gated branches are padded at the gate's clock pin, where
  a ``BUFx2`` drives one input and takes the step.

Fix (flow/cts.tcl, ``leaf_delay_loads``): an ungated leaf's delay buffers
stand ahead of its driver, each driving one buffer input, as at the memory
taps (third attempt above); a leaf whose net feeds other cells too keeps
them at its flops. A scratch run of the tree stage and global route on run
7's stitched database (4 threads; not a clean-checkout run, and 4 threads
against run 7's 8, so the global-route figures are not strictly
comparable):

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - run 7 (8 threads)
     - fix (scratch, 4 threads)
   * - tree stage before repair: gated / ungated mean
     - 401.0 / 418.9 ps
     - 401.0 / 408.8 ps
   * - tree stage after repair: gated / ungated mean; latest; spread
     - 397.5 / 418.6 ps; 452.0 ps; 95.9 ps
     - 400.5 / 409.0 ps; 452.0 ps; 95.9 ps
   * - port flops at the tree stage: spread
     - 84.3 ps
     - 77.2 ps
   * - tree stage: hold buffers; cells; setup; hold at FF
     - 2,134; 74,250; +40.7 ps; -4.1 ps
     - 2,195; 74,313; +38.7 ps; -4.1 ps
   * - global route before repair: setup (TNS); hold at SS; hold at FF (TNS)
     - -41.8 (-1,078.4) ps; -18.6 ps; -31.2 (-298.2) ps
     - +0.7 (0) ps; +11.1 ps; -10.2 (-75.4) ps
   * - global route after repair: setup (TNS); hold at FF; hold buffers
     - -6.4 (-15.9) ps; -1.6 ps; 441
     - -3.2 (-5.1) ps; -3.1 ps; 384
   * - memory leads on global-route estimates
     - -9.8 to 68.3 ps
     - -10.1 to 73.1 ps

Global route had no overflow. The lag of the ungated registers at the tree
stage falls from 21.1 to 8.5 ps; the spread of all registers stays at 95.9
ps, since the earliest and latest flops are gated. The change is not in
the clean-checkout run 8 (its tree stage had run when the probes were
made) nor in release 1.0; it is committed after the release, and its
routed and signed-off figures do not exist yet.

A second probe tried the other place for the fix, the ECO stage: every
ungated leaf more than 15 ps after the gated mean (76 of 82) fed from an
earlier net, as the late port flops are. Before its first route (new nets
without parasitics) it overshot, with the ungated mean at 337.1 ps against
365.3 ps for the gated flops, the port step then moved a clock gate of the
transpose unit by 36.1 ps, and the pass inserted 668 hold buffers against
530 without it. It was not kept.

Memory leads at FF (probe of run 7)
-----------------------------------

Run: the ECO stage of commit 9f56b6a with its memory lead step changed to
read each lead at both corners and to choose the number of delay buffers
that leaves the worse corner deepest inside 15 to 65 ps (the step at FF
measured as 0.50 of the 24 ps at SS on the 35 delay buffers at the taps),
on run 7's routed database, stopped before its first route (4 threads; a
probe, not kept in the flow).

Before the step, on the route stage's extraction, the leads at FF were not
a fixed share of those at SS: linebuf 8 read 6.6 ps at SS and 15.4 ps at
FF, transpose 7 29.2 and 2.1 ps, transpose 6 -4.0 and -15.8 ps. Over the
18 memories the lead at FF lay from 8.8 ps above to 27.2 ps below the lead
at SS. After the two-corner choice (before routing),
transpose 5 stood at 75.7 ps at SS with 31.5 ps at FF, and transpose 6 at
53.3 ps at SS with 12.5 ps at FF: for these two no number of 24 ps steps
puts both corners inside the window. The memory's clock path (a net of the
ungated tree, up to three delay buffers, a ``BUFx12`` at the tap, a long
wire and a ``BUFx6f`` at the pin) and its launch registers' (several
buffer levels below a clock gate) scale differently between the corners, so a lead set at one corner moves at the
other. A tap taken at the depth of the launch registers' own branch is the
change this points to; it has not been made.

The launch registers' tree was looked at on commit d7f6e77's own tree stage
(next section): all eight transposes share the same 138 launch registers,
128 of them behind the transpose unit's two beat gates and 10 on the
ungated tree, and they have no common net below the tree's root buffer, so
a tap "at the launch registers' depth" has no single place. The
composition of the two paths differs too: on transpose 0, whose wire from
the tap is 55 um, the memory's clock scaled 0.584 from SS to FF and its
launch registers' 0.557 (RVT delay buffers and ``ICGx1`` on their side,
LVT clock buffers on the memory's), which alone leaves the lead at FF 10
ps under its share of the lead at SS. The lead at FF is therefore set where
it is measured, at the ECO stage (below).

Legal positions at the tree stage (probes of commit d7f6e77)
------------------------------------------------------------

Run: ``flow/cts.tcl`` of commit d7f6e77 on run 7's stitched database (the
stitched database of every run since 9f56b6a, whose inputs are the same),
4 threads, with databases written before the repairs, after setup repair,
after hold repair and at the end; the branch means were read on each with
the slow Liberty alone and placement estimates (scripts in a scratch
folder, not kept). Figures are mean clock arrivals of each gate's flops,
SS, ps.

=================================== ========== ======= ====== =====================
branch (gate)                       before     after   after  after the final
                                    repair     setup   hold   legalization
=================================== ========== ======= ====== =====================
``u_transpose.u_gate_even``         400.3      400.3   400.3  362.9
``u_transpose.u_gate_odd``          400.3      400.3   400.3  363.9
``u_transpose.u_gate_word``         402.5      402.5   402.5  393.2
``u_linebuf.u_hold_gate``           396.8      396.8   396.8  384.9
transpose collar 3 bypass gate      405.1      405.1   405.1  395.1
=================================== ========== ======= ====== =====================

The repairs change no clock arrival; the legalization at the end of the
stage does. It moved the two beat gates (``ICGx1``) and their three delay
buffers each 17 um west, next to the ``BUFx16f`` at the root of their
branch: before it, each ``ICGx1`` drove that buffer over 17 um at 84 ps of
slew (55.8 ps through the gate), after it at 39 ps (36.0 ps). The memory
leads and the branch balance had been set before, so the transposes' 128
beat flops came 37 ps early on leads set against 400 ps. At global route
the transposes' leads read -10.1 to 21.0 ps (one 47.8), and the ECO stage
took out 13 delay buffers on run 8, 10 of them at the transposes. The stage's own tree report
hid it, since it prints each memory's launch mean as measured at the
memory step.

Change (commit d1b1036): the stage legalizes every cell after the tree and
after each step that adds or moves clock cells, so that each step measures
on the positions that stay. A scratch run of it on the same stitched
database, which also had ``BUFx12`` repeaters every 70 um on the memory
wires:

=================================== ================ ==========================
                                    d7f6e77          d1b1036 with repeaters
=================================== ================ ==========================
branch means moved by the final     -37.4 to +3.0    -3.6 to -1.1 (-10.0 on the
legalization                                         azimuth gate's 3,981 flops)
tree-stage hold buffers             2,195            2,147
global-route hold buffers           384              373
transposes' leads at global route   -10.1 to 47.8    31.7 to 60.8
line buffers' leads at global route 26.3 to 73.1     4.0 to 40.8
setup at global route, before and   +0.7 / -3.2      -57.8 / -3.2
after its repair, SS
hold at FF at global route, before  -10.2 / -3.1     -24.6 / -1.6
and after its repair
=================================== ================ ==========================

The repeaters were added after the memories' retap rounds, so the
memories they slowed (six line buffers, transposes 4 to 7) could only be
delayed further by the delay rounds, and the line buffers' leads fell. The
fast-corner share of transpose 0's lead, which has no long wire, was as
poor as the others', so the repeaters do not address the lead at FF and
were dropped; commit d1b1036 is the legalization alone, which has not been
run separately at global route. Its first full run is run 10.

Memory leads at both corners in the ECO stage (probe of run 8)
---------------------------------------------------------------

Run: ``flow/eco.tcl`` with its memory lead step reading each lead at SS and
at FF, choosing the delay buffer count that leaves the worse corner
deepest inside 15 to 65 ps, and trying the sizes of the tap and pin
buffers where that leaves under 12 ps (commit 7ca00b9, then with eight pin
sizes, of which the commit keeps the five that were chosen or bound the
range), on run 8's routed database and the route stage's extraction,
stopped after the memory steps, before the first route (4 threads, 9.5
minutes).

========== ============== =========================================== ==============
memory     before (SS/FF) change                                      after (SS/FF)
========== ============== =========================================== ==============
linebuf 0  30.3 / 16.3    1 delay removed, tap BUFx8                  53.0 / 28.2
linebuf 1  62.9 / 35.7    1 delay added, tap BUFx12f                  41.0 / 25.4
linebuf 2  33.3 / 14.9    tap BUFx12f                                 41.8 / 19.5
linebuf 3  46.1 / 21.4    tap BUFx10                                  47.1 / 22.4
linebuf 4  39.2 / 19.8    tap BUFx12f                                 47.8 / 24.7
linebuf 5  31.1 / 18.4    1 delay removed, tap BUFx10, pin BUFx4f     46.5 / 27.5
linebuf 6  8.1 / 4.5      1 delay removed, tap BUFx12f                49.1 / 25.9
linebuf 7  38.2 / 24.2    tap BUFx10                                  39.5 / 25.3
linebuf 8  6.6 / 15.4     1 delay removed                             36.2 / 29.8
linebuf 9  27.0 / 22.0    1 delay removed, tap BUFx8, pin BUFx8       48.0 / 31.5
transp. 0  12.2 / -0.4    1 delay removed, tap BUFx12f                52.8 / 21.6
transp. 1  21.8 / 5.8     1 delay removed, tap BUFx10                 48.4 / 19.6
transp. 2  13.6 / 6.0     1 delay removed, tap BUFx10                 40.4 / 19.9
transp. 3  -8.2 / -2.6    2 delays removed, tap BUFx10                45.1 / 24.4
transp. 4  6.7 / 1.2      2 delays removed, tap BUFx10, pin BUFx4f    51.3 / 24.5
transp. 5  -7.2 / -9.7    3 delays removed, tap BUFx10, pin BUFx3     54.3 / 23.0
transp. 6  -4.0 / -15.8   2 delays removed, tap BUFx12f               60.2 / 16.5
transp. 7  28.0 / 1.4     1 delay removed, tap BUFx10                 59.1 / 17.5
========== ============== =========================================== ==============

All 18 came inside the window at both corners before routing (the tap was
``BUFx12`` and the pin ``BUFx6f`` before the step). The route of the ECO
pass then moves the leads again (on run 8, by -10 to +22 ps at SS between
the step and the final layout), so transposes 6 and 7, 1.5 and 2.5 ps
inside at FF here, are the ones at risk.

Open after run 10 (commit 1f6dc5c, runs/backend_run10.rst)
----------------------------------------------------------

Run 10 routed and signed off the two changes above. The transposes' leads
ended inside the window at FF for the first time, and the hold buffers
fell from 3,190 to 3,105; the own tree check failed by more than on run 8
(latest register 468.2 ps, spread 144.8 ps at SS, line buffers 0 to 7
under 15 ps at FF). What the final layout points to, none of it made or
run yet:

- The ECO stage's clock slew step adds a ``BUFx4`` to a leaf that the tree
  stage had padded with ``BUFx2`` ahead of its driver, and the port step
  then feeds late port leaves from earlier nets (by up to 82 ps). Both
  ends of the spread are such leaves. Taking one padding buffer out where
  the slew step adds a buffer would keep the leaf at its balanced
  arrival, and the port step would then have less to pull.
- The ECO's lead step can make a memory later by delay buffers, and
  earlier only by taking out the tree stage's delay buffers or by larger
  tap and pin buffers (about 9 ps at SS). Most line buffers reached the
  ECO with none to take out, since their long wires (up to 148 um from
  ``clkbuf_2_1_0_clk``) read later on the route's extraction than at
  global route. A tree stage that leaves every memory at least one delay
  buffer, or taps the line buffers nearer, would give the step room in
  both directions.
- The ECO's full route moves the memory leads again (up to -32 ps on line
  buffer 1); the lead step runs once, before the first pass.

Why the ECO route moved the line buffers' leads (probe of run 10)
-----------------------------------------------------------------

Runs: the own tree check (``scripts/check_clock_tree.tcl``, 4 threads) on
run 10's routed database with the route stage's extraction, and on its
ECO database with the extraction of the ECO's first pass, beside the check
on the final layout; the clock paths of line buffers 0, 1 and 3 on the
first two, and ``report_wire_length -detailed_route -verbose`` on their
memory wires (``macro_clock_*``, from the ``BUFx12`` at the tap to the
buffer at the pin).

- The launch registers' mean moved by +4.1 to +4.5 ps at SS between the
  route stage and the final layout; the memory clocks moved by -40.6 (line
  buffer 8, two delay buffers removed) to +45.4 ps (line buffer 1, none
  removed). The leads after the ECO's first and second full routes agreed
  within 2.8 ps on every memory: what moved the leads is not the detailed
  router's spread from route to route.
- Line buffer 1's memory wire (147.6 um) ran on M6 and M7 at the route
  stage and on M4 and M5 after the ECO, its resistance up from 1,974 to
  2,883 ohm and its capacitance from 17.8 to 25.6 fF; the wire's delay at
  SS rose from 16.4 to 42.2 ps and the slew at the pin buffer from 56.9 to
  128.3 ps. Line buffer 3's wire kept its layers and length and gained
  6.7 fF. Both had their tap buffer resized by the ECO's lead step
  (``BUFx12`` to ``BUFx12f`` and ``BUFx10``), so the incremental global
  route of the ECO took their wires as new nets; the nets the ECO did not
  edit keep their guides, and the full detailed route follows them.
- Over the 9,577 nets above 2 fF that both extractions share, the
  capacitance ratio's median is 1.000: the extractions agree, and the
  change is in the routes of the edited nets.

So a lead step that resizes the tap or the pin buffer moves the memory's
long wire to a new global route, of which the step knows nothing; a step
that adds or removes delay buffers, or moves the feed of the chain, edits
only the short nets at the tap.

Leaf drivers and tree-level feeds in the ECO stage (commit 1c4f8e8)
-------------------------------------------------------------------

Two changes to ``flow/eco.tcl`` from the two findings above and the paths
of run 10's latest and earliest registers (runs/backend_run10.rst):

- Clock pin slew: a leaf whose flops read over 55 ps at SS first gets the
  narrowest larger master of its driver's family that brings every flop
  under 55 ps; only a leaf that no size mends is split. On run 10 the
  drivers were the tree stage's ``BUFx2`` padding buffers, each driving
  about nine collar flops 40 um away, and the split put a ``BUFx4`` below
  them.
- Memory leads: the plan for each memory is a number of delay buffers
  (added, or removed down to those there) and a level of the tree for the
  feed of the chain at the tap (the same net, or one or two levels up, the
  gain read as the arrival at the input of the tree buffer beside the
  chain). The cheapest plan (a delay buffer 1, a level 2) that leaves 6 ps
  inside the window at both corners is taken, or else the deepest; tap and
  pin sizes are tried last, where the plan leaves less than 6 ps.

Scratch run: the stage on run 10's routed database with the route stage's
extraction, stopped after the memory steps, before the first route (4
threads, 7 minutes), then the own tree check on its database with the
route stage's extraction (new nets without parasitics, new pins on old
nets read without wire):

- 22 of 23 slow leaves mended by a larger driver (``BUFx2`` to ``BUFx3``
  through ``BUFx8``), one split (a gated leaf whose ``BUFx12`` driver no
  size mends); the port step then fed 2 branches from earlier nets and
  added no delay buffer (run 10: 11 and 2).
- Memory plans: 14 delay buffers added, 2 removed, 12 memories fed from
  higher nets (4 of them one level up), 2 with other tap or pin sizes
  (run 10: 9 removed and 17 resized). A first version that took the
  deepest plan alone fed all 18 memories from higher nets, 12 of them two
  levels up; one that asked for 10 ps inside still took two levels and
  three delay buffers for line buffer 3, which stood 9.1 ps inside.
- Tree check at SS: ``clk`` registers 326.4 to 410.6 ps, spread 84.2 ps
  (limits 460 and 110 ps; run 10 on its final layout 468.2 and 144.8 ps);
  leads inside the window but line buffer 2 (65.4 ps, planned 54.9 ps,
  read at its new pin without wire). At FF: PASS, latest 247.0 ps, spread
  56.0 ps, all leads inside.

These figures rest on the route stage's parasitics and on placement of
the new cells before legalization; the stage's routed passes and the
final layout decide (run 11, runs/backend_run11.rst).

On run 11's final layout (runs/backend_run11.rst) the own tree check passed
at SS (latest register 438.2 ps, spread 89.9 ps, every lead inside) and
failed at FF on two leads: line buffer 5 at 12.9 ps and transpose 7 at 11.4
ps. Both, and line buffers 0 and 2 and transpose 2, which stayed inside,
ended 10 to 14 ps at SS below their plans: the plans were made before the
tree nets that gained or lost a pin were routed. Commit cf0e9fe planned
the leads that stood less than 3 ps inside the window again at the start
of each later pass, on the pass before's extraction (delay buffers and
tree level only, since a new size has the long wire routed again), and
took a lead outside the window as a reason for another pass; run 12 tried
it (next section), and it was taken out again. A scratch run of
that step on run 11's final database and extraction (4 threads) planned
line buffers 2 and 5 and transposes 2, 6 and 7 again, all back inside at
both corners before routing; it fed transposes 6 and 7 from the clock
port's own net, which the commit then rules out.

What the lead plans missed on runs 11 and 12
--------------------------------------------

Runs: the clock paths of line buffer 5 on run 11's final database and on
the route stage's (own probe script, SS, 2 threads); the delay buffers at
the memory taps on run 11's final database and extraction (each cell's
input-to-output arrival at SS and FF); the ECO log of run 12 (commit
cf0e9fe on run 10's routed database, runs/backend_run12.rst).

- The tree level's gain was counted as the arrival at the input of the
  tree buffer beside the chain, on the route's extraction. Moving three
  line buffers' taps onto ``clknet_2_1_0_clk_regs`` took that net from 2
  loads to 5 and its driver from 30.5 to 36.3 ps at SS, and the taps then
  received the clock at 220.5 ps, 16.5 ps after the 204.0 ps the plan had
  read at ``clkbuf_3_2_0_clk_regs/A`` beside them. ``clknet_1_0_0_clk_regs``
  went from 2 loads to 5 as well. The plans therefore overstated each
  level's gain by 8 to 17 ps: line buffer 5, fed one level up with no
  delay buffer, gained 29.6 ps at SS against the 40.7 ps planned.
- The delay step was the tree stage's 24 ps. The 38 delay buffers at the
  taps on run 11's final layout took 24.3 to 39.4 ps at SS, 28.5 ps on the
  mean, the first of a chain (on a tree net's slew) the most; at FF 0.51 of
  that. On the route stage's extraction the 26 buffers there read 27.8 ps
  on the mean (24.7 to 36.8).
- Run 12's second pass planned line buffer 2 again (two delay buffers and
  one level up: 41.7 ps at SS and 21.5 ps at FF planned, 26.3 and 10.5 ps
  after the pass's route) and skipped line buffers 5 and 7, which stood
  outside the window: line buffer 2's edit had changed the net that feeds
  both, the timer read that net without its parasitics, and their leads
  then read inside. Run 12 ended its second pass with five leads outside
  the window where its first had three.

So reading the plan on the extraction of the pass before does not make it
hold: each edit moves the arrivals on the tree nets it loads and unloads,
by as much as the plan's margin, and the step as written reads the
changed nets without wire. Run 12's third pass then stopped: OpenROAD
received signal 11 in the incremental global route that closes the pass,
right after the step had removed three delay buffers, one of them added
by the second pass (``build/flow/logs/9_eco.log`` of that run; the stage
kept the routed database, as it does when it stops). The later-pass step
was taken out again, and ``flow/eco.tcl`` is 1c4f8e8's, the ECO stage of
run 11.

What a plan would need, none of it in the flow: every lead read and
every plan made before any edit (a version that did so planned line
buffers 2, 5 and 7 and transposes 2, 6 and 7 from run 11's final database
in a scratch run, and ran its first-pass step on run 10's routed
database without error); the delay step measured on the buffers at the
taps (27.8 ps at SS on the route stage's extraction, in the same scratch
run); and a gain that counts the load a move adds to the upper net, or
one buffer at the upper net for all the taps moved there.

Lead plans with every edit counted (scratch runs, not in release 1.1)
---------------------------------------------------------------------

Runs: a version of the ECO's memory lead step that makes the three changes
above together, run on the tree stage's database of a scratch build of
commit 3ebe973 (``7_cts.odb``, placement estimates standing in for the
route's extraction; 3 to 6 threads), and then as the ECO stage of that
scratch build on its routed database, which equals run 10's (the route
stage's reports are identical). The step reads as follows.

- Every memory is read before any edit: its lead at SS and FF on the
  route's extraction, its delay buffers and the two tree levels above its
  tap.
- The delay step is measured at each corner on the delay buffers at the
  taps: 27.8 ps at SS and 14.0 ps at FF on the route's extraction (26
  buffers, 24.7 to 36.8 ps at SS), where the step as released counts 24 ps
  and 0.50 of it.
- The plans of all memories less than 6 ps inside the window are made, and
  only then are the edits made. Every lead is then read again on placement
  estimates, plus each memory's difference between the extraction and the
  estimate before any edit, so that the load a moved tap adds to its upper
  net, and the wire to it, are counted for every memory below that net.
- Two more rounds set the delay counts again on those readings (a delay
  buffer moves its own memory alone), and last the tap and pin sizes are
  tried where a memory still stands less than 6 ps inside.

What the tree-stage runs found:

- With one round of plans, the leads of memories that the plans had not
  reckoned with moved: transpose 4 read 43.5 and 15.1 ps before the edits
  and 17.5 and 6.9 ps after them, its own plan and sizes included. Loading
  an upper net makes every register and memory below it later, so a move
  shifts the leads of its neighbours as well as its own.
- The resizer's ``insert_buffer``, used with placement estimates in force,
  stopped the third round with EST-0104 (inconsistent parasitics state).
  The delay buffers are now made with database calls.
- A master swap leaves the placement estimates of the cell's nets stale.
  Memories whose tap and pin sizes had been tried and put back then read up
  to 67 ps higher (transpose 7, 60.9 to 128.0 ps at SS). Each trial now
  estimates the swapped cells' nets again.
- With both fixed, 17 of the 18 leads were expected inside 15 to 65 ps at
  both corners before routing (transpose 7 at 67.7 and 13.8 ps); the step
  took 19 minutes on 3 threads, most of it the size trials.

A judge on global-route parasitics (the route's leads read again after
``global_route -end_incremental``) was tried and dropped: its own
``estimate_parasitics -global_routing`` made the ECO's resizer steps stop
with EST-0104, so the steps it judged were not the stage's.

The ECO stage with this step then ran in a scratch clone of commit 3ebe973
on its routed database, which equals run 10's (``make gds``, 3 threads for
the step; one pass, its route held back until the release build had
routed). The step ran to its end in 70 minutes on 3 threads beside the
release build, most of them in the size trials, and expected 16 of 18 leads
inside 15 to 65 ps at both corners before routing: line buffer 5 at 43.6
and 14.0 ps and transpose 6 at 44.9 and 10.3 ps fell under 15 at FF, and
line buffer 2 stood at 15.0 ps. Run 11's step, on the same database, had
expected all 18 inside (line buffer 5 at 53.8 and 23.0 ps, transpose 7 at
53.4 and 19.4 ps), and its route left line buffer 5 and transpose 7 at 12.9
and 11.4 ps at FF. The stage then stopped at the first repair of its first
pass:

::

   ECO pass 1 violations before repair: 5
   [ERROR EST-0104] inconsistent parasitics state
   ECO NOT APPLIED (the ECO stage failed, see logs/9_eco.log): final.* is the routed database

so no route measured the step. The same stop came back when the step and
``repair_design`` ran alone on that database, also with the size trials
left out and with the first round alone. Single edits under placement
estimates, each followed by the route's SPEF and ``repair_design``, did
not bring it back: a buffer made and a net destroyed in the database, a
delay buffer made at a memory tap, one made, estimated and taken out again,
a tap delay buffer taken out, a tap moved onto its upper net, a master
swapped and put back, ``est::estimate_parasitic_net`` on a tap's nets, and
``set_wire_rc -clock`` (one OpenROAD session each, 2 threads). The cause is not found. The step is therefore not
in the flow, and release 1.1 carries run 11's ECO stage (commit 1c4f8e8).
What stands from the attempt: the measured step (27.8 ps at SS and 14.0 ps
at FF on the route's extraction), and the finding that a move onto an upper
tree net shifts the leads of the other memories below that net, which the
step as released does not count.
