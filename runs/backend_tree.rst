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
3. commit e489099: the ECO stage, stopped by hand in its first route once
   its repair had left a setup miss on ``scan_out[6]``;
4. commit af84fe9 (chain ends and the ``scan_out`` buffers, in
   ``flow/stitch.tcl``): make ran again from the scan stitch on.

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

With the budgets read again after the clock edits (49 clock leaves split,
16 port delay buffers), the hold repair found 600 endpoints (worst -62.4
ps, ``u_ring.held_config_q[15]`` SI) and inserted 684 buffers, and the setup
repair stopped short on the chain end of ``scan_out[6]``::

    0* | ... |  -19.872 | -37.6 | -49.3 | 10 | scan_out[6]
    final | ... | -8.016 | -8.0 | -8.0 | 1 | scan_out[6]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The sign-off path of try 2 shows why::

    u_framer.skid[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   0.0885  0.4971
    scan_out_buffer_3/Y (BUFx6f_ASAP7_75t_L)  52.58 fF   0.0365  0.5336
    scan_out[3] (out)                       slew 0.7530  0.2506  0.7842

The chain-end buffer stood beside the last flop and drove the whole wire
to the pin, 282 um, as one net into a port, which no repair buffers,
and the chain ends had been chosen among ungated flops alone (up to 282 um
from their pins). Fix (commit af84fe9): each chain ends on its member
nearest its ``scan_out`` pin, or on an ungated flop at most 20 um further,
and the ``scan_out`` buffer stands at the pin, so that the long wire hangs
on the flop's QN, which the slew repair buffers. The run was stopped and
started again from the stitch.

Try 4: commit af84fe9
---------------------

Make ran again from the scan stitch (stitch and tree 4 minutes, global
route 6, detailed route and extraction 47, from the log files). The chain ends now
lie 26 to 255 um from their pins (chain 6 ends on an ungated flop 255 um
away; the ends of the western chains are far from the ``scan_out`` pins in
the east in any case).

.. list-table::
   :header-rows: 1

   * - Figure
     - Try 1 to 3 (commit a1f871a stitch)
     - Try 4 (commit af84fe9 stitch)
   * - tree stage: hold buffers, cells
     - 2,214, 74,281
     - 2,210, 74,296
   * - tree stage: port flops of ``clk``
     - 380 to 438 ps (57 ps)
     - 356 to 438 ps (82 ps)
   * - global route before repair: setup, hold at FF (TNS)
     - -13.0 (-38), -35.3 (-705) ps
     - -22.9 (-23), -53.1 (-2,256) ps
   * - global route after repair: setup (TNS), hold at FF
     - -6.1 (-38), -7.2 ps
     - -19.8 (-166), -7.0 ps
   * - global route hold buffers
     - 16
     - 432
   * - route stage: setup (TNS), hold at FF (TNS)
     - -28.4 (-63), -6.5 (-16) ps
     - -53.3 (-255), -15.1 (-55) ps

The new ends made the port flops and global route worse: the paths behind
these figures were not read before the session ended. The ECO stage split
49 clock leaves (64 buffers), added 16 port delay buffers, repaired setup to
+1.4 ps and hold to the 10 ps margin with 668 buffers, and gave 3,424 of
4,233 changed nets to the router. The incremental route stopped twice,
each time after about 30 minutes, in its second optimization iteration::

    [ERROR DRT-1231] Pin u_azimuth.g_lane\[1\].u_lane.u_sample_delay.stage_q\[321\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_azimuth.g_lane\[1\].u_lane.u_sample_delay.stage_q\[393\]$_DFF_P_/SI does not have access point

Both are SI pins of unchanged ``SDFHx1`` in one cluster of the azimuth
lane's sample delay, beside an unchanged leaf buffer and unchanged fill,
as the stage's own listing of their neighbours shows; the retry that takes
one net's wires off did not get past the next pin. The run was stopped
there, because a third try and the full route after it would not have left
time for sign-off in the session.

Sign-off of the routed database (``make signoff ECO=0``)
--------------------------------------------------------

After the run was stopped, ``make signoff ECO=0 RECORD=1`` in the same clone
signed off the routed database of try 4 as it is, without the ECO stage, to
see the rebuilt tree's routed block whole. The tool's lines of the checks
that failed::

    FAIL  electrical   16 of 19 items passed
      fail slew/func/SS: 16 pins over; worst _102946_/B 0.3664 ns (at most 0.32)
    FAIL  slack        43 of 54 items passed
      fail setup/func/SS: -0.018628 ns (at least 0), u_transpose.word_beat_q[0]$_SDFFE_PP0P_/QN
        to u_transpose.out_data_q[10]$_DFFE_PN_/D; 10 of 23460 endpoints miss
      fail hold/func/FF: -0.015109 ns (at least 0), u_linebuf.write_data[13]$_DFF_P_/QN
        to u_linebuf.hold_a[4]$_DFF_P_/SI; 7 of 23458 endpoints miss
      fail hold/shift/FF: the same path; 7 of 26829 endpoints miss
    FAIL  clocks       19 of 24 items passed
      fail port_skew/func/SS/clk: 0.049579 ns (at most 0.04445),
        u_bist.g_linebuf[5].u_collar.command_addr_q[7]$_DFF_P_/CLK at 0.386, mean 0.3364; 2 of 219 port registers over
      fail slew/func/TT: 106.69 ps (at most 60), u_transpose.word_q[508]$_DFF_P_/CLK; 169 of 10903 pins over

These are the misses that the ECO stage exists to mend (slew, setup, hold,
port skew, clock-pin slew), and the route stage's own timing had the same
hold figure at FF (-15.1 ps). The clock-pin slew shows that the tree
stage's leaf split, judged at 45 ps on placement estimates at SS, leaves
169 pins over sign-off's 60 ps at TT once routed; the ECO stage split 49
leaves for it in try 4.

``SIGNOFF FAIL sva (not signed off): 24 passed; failed: slack, clocks,
electrical``. Passed: size, placement, structure, design, grid, equiv, lvs,
crossings, macros, coverage, parasitics, corners, bench, exceptions,
constrained, sdc, power, routing, rtl, ir, drc, mutants, gatesim (24 of 24,
``test=scan`` and March C- on the final netlist among them) and goals (the
outline among them). Sign-off's figures (``runs/signoff.csv`` and its
report): 68,277 placed cells with the macros (74,020 in run 2 of
runs/backend_eco.rst), mean clock arrival at the ``clk`` registers 336 ps at
SS, 247 ps at TT and 198 ps at FF, power 167.2 mW at TT on the workload
(101.4 mW in the memories; estimate), static drop 0.93% (estimate), 0 router
and 0 judged deck markers. Own checks (``make own-final`` within ``make
signoff``): the floorplan, pin and chain check on ``final.odb``, the scan
flush of all 16 chains on ``final.v``, the four-state reset simulation, the
SLVT share (0 of 68,277 cells) and the SRAM paths (read 141.4 ps, write 95.9
ps at SS: estimate) pass, each with its bad input failing; the clock-path
slew check is N/A (no SDC sets a clock-path transition). The clock tree
check fails on the memory clock leads alone: the registers lie within its
limits (latest 436.8 ps and spread 93.9 ps at SS, 268.8 and 76.1 ps at FF),
and 14 of 18 memories at SS (15 at FF) lead their launching registers by
less than 15 ps, from -21.8 to +64.5 ps at SS. The check counts only the
registers that launch a memory's inputs in func mode, where the tree stage
counts those of the flow's SDC, BIST registers included.



