Clean-checkout run of the rebuilt tree and the ECO loop
=======================================================

One fresh clone of the repository, ``build/`` empty, 8 threads, on the
machine alone apart from short probes. The stages up to global route were
built by ``make global-route`` at commit a1f871a. The later commits change
only the ECO stage (``flow/eco.tcl``), documents and ``signoff/pending``,
none of them an input of an earlier stage, and the clone was brought to
each with ``git pull`` before ``make signoff RECORD=1`` was started again,
so that make kept every database up to ``8_route.odb`` and ran the ECO
stage and sign-off anew:

1. commit 410103d: the route stage, then the ECO stage, which stopped;
2. commit 18ee9a6: the ECO stage and part of sign-off, stopped by hand
   once two misses were read;
3. commit e489099: the ECO stage, the whole sign-off and the own checks.

Stage times from the log files: synthesis to placement 6 minutes, stitch
and tree 4, global route 5, detailed route and extraction 46.

Up to the route stage
---------------------

The tree stage and global route gave the figures of runs/clock_tree.rst
(last column) exactly, so the flow repeats at 8 threads. The route stage
(``reports/8_route.rpt``, the flow's extraction)::

    setup_slow_wns_ps -28.4
    setup_slow_tns_ps -63.2
    hold_slow_wns_ps -5.6
    hold_fast_wns_ps -6.5
    hold_fast_tns_ps -15.9
    max_slew_violations 2
    router_markers 0

Try 1: commit 410103d
---------------------

The ECO stage split 51 clock leaves (66 buffers: the tree stage splits on
placement estimates at 45 ps, the ECO on extraction at 55 ps) and put 9
delay buffers on early port flops. Its first setup repair then stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 641 GRT-0703

and make kept the routed database (``eco_applied 0``). Fix (commit
18ee9a6): a repair that stops with GRT-0703 is tried once more after the
incremental global route is closed and opened again.

Try 2: commit 18ee9a6
---------------------

The setup repair stopped once on GRT-0703 and went through on the second
try. Pass 1 added 491 hold buffers, routed 3,210 nets in 35 minutes with 0
router markers and no DRT-1231, and left no violation by the flow's own
timing (setup +5.0 ps at SS, hold +10.9 ps at SS and +2.6 ps at FF). Sign-off
then found two faults, and the run was stopped::

    FAIL  structure    6 of 7 items passed
      fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold12975.A
    FAIL  slack        43 of 54 items passed
      fail hold/func/SS: -0.022235 ns (at least 0), scan_in[3] to
        u_azimuth.g_lane[0].u_lane.g_digit[1].remainder_sum_q[17]$_DFF_P_/SI; 4 of 23456 endpoints miss
      fail hold/func/FF: -0.013432 ns, the same path; 26 of 23456 endpoints miss
      fail output_setup/func/SS: -0.002334 ns, u_framer.skid[6]$_DFFE_PP_/QN to scan_out[3]

- ``hold12975`` was an ``HB4xp67`` with no pin connected, left by the setup
  repair that stopped mid-move.
- The hold misses start at ``scan_in`` and end on chain heads. The ECO's
  port flop step had delayed their clock pins by a ``BUFx2`` (for example
  ``port_delay_213503``, 30 ps at SS) to bring the early port flops toward
  the mean. The port budgets count from the tree (``at_mean_arrival``), as
  the SDC finds it when read, and the ECO had read its SDC before that step,
  so its own timing kept the old budgets and saw no miss.

Fix (commit e489099): the ECO stage reads its SDC again after the clock
edits, and removes cells with no pin connected (fill takes their place).

Try 3: commit e489099
---------------------

(Recorded when the run ends.)
