Second routed run and sign-off
==============================

The second run of the whole flow, from synthesis of the frozen RTL (commit
1884d5b's RTL) to ``final.gds``, with the flow of commit bd28a04 up to the
route stage and the ECO and sign-off targets of commit 8c83bf7, then the
whole sign-off and the project's own checks (the SRAM check's guard fix,
named below, is in the commit after 8c83bf7)::

    make place stitch cts global-route route eco
    make signoff ECO=0 RECORD=1
    make own-final ECO=0

Each stage ran once from the make command, except the clock tree, which ran
twice: the first run stopped at its end on STA warnings from the leaf-slew
step (``get_pins`` given a list of names with escaped brackets finds none of
them; ``pins_of`` in ``flow/backend.tcl`` now looks each up alone), and the
second was started again by make after ``sva_scan.sdc`` changed (its lines
moved under the test for the lockup latch, which changes nothing on a
stitched database). The ECO stage did not finish (see "ECO" below), and the
sign-off ran on the routed database as it stands (``ECO=0``, which writes
``8_route.odb`` as ``final.*`` through ``flow/eco_keep.tcl``).

What changed since the first routed run
---------------------------------------

.. list-table::
   :header-rows: 1

   * - First run's miss (runs/backend_route.rst)
     - Diagnosis
     - Change
   * - 5 router markers on M4 where the two macros of each line-buffer bank
       abut
     - the upper macro's lowest pin can only be reached along the lower
       macro's obstruction
     - lower macro 0.48 um (ten M4 tracks) lower (``linebuf_gap``)
   * - M5.W.3 on 104 pins
     - pins 48 nm wide, an even multiple of the M5 minimum width
     - pins 24 nm wide
   * - M6.W.2 (151) and V7.M7.EN.1 (44) on the grid
     - M5 to M8 via stacks drew 1.6 um tall M6 and M7 pads
     - M7 straps (0.544 um, 10.8 um pitch) join M6 to M8; no stacks
   * - static drop 3.84% VDD, 4.19% VSS
     - each M5 strap was fed only where an M8 strap crossed it, every 20 um
     - M6 fed by M7 every 10.8 um, M8 pitch 10 um
   * - setup -785 ps and hold -165 ps into SI pins in func and mbist
     - ``sva_scan.sdc`` was not read in those modes
     - read after the mode SDC in ``signoff/sva.toml``
   * - clock pin slew up to 225 ps at TT on 66 pins
     - collar flops strung along a memory's pin edge on one leaf
     - leaf split in the tree stage (estimate) and again in the ECO stage
       (extracted)
   * - port flops up to 115 ps from their mean
     - the fabric output flops' ICG was about 100 ps late by extraction, 22
       ps by the placement estimate
     - ECO stage: late branches fed from an earlier net of their own path,
       early flops delayed, on extracted latencies
   * - 48 pins over the slew limit at SS
     - the flow's timing saw none
     - ECO ``repair_design`` with a 25% slew margin
   * - 81 registers differ from the RTL
     - the routed netlist predated commit 1884d5b
     - synthesis of the current RTL

One more fault was found on the way: the routed slack of the first record
(+71.3 ps setup, -59.5 ps hold at SS) was timed without wires.
``extract_parasitics`` with two corners defined annotated no net (every wire
read 0 fF, seen with ``report_net``). The flow now writes the extraction to a
SPEF that each corner reads (``extract_for_corners``). Through it, every
register's clock latency on the first routed layout matched sign-off's to
0.1 ps.

Clock tree
----------

From ``reports/7_cts.log`` and ``reports/7_cts_tree.rpt`` (slow corner,
placement estimates, after repair):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - leaf slew over 45 ps
     - 11 nets split by 15 ``BUFx4``
   * - late gated branches
     - 4 ICGs fed from earlier taps (14 to 21 ps late)
   * - branch balance
     - 36 delay buffers in 5 rounds
   * - ``clk`` flops
     - 12,284, latency 467.2 to 544.5 ps, mean 491.2 (77.3 ps; 103.9 in the
       first run)
   * - ``ring_clk`` flops
     - 283, 152.6 to 204.6 ps (52.0; 18.8 in the first run, the leaf split
       added a buffer on some)
   * - memories
     - lead their launching flops by 2 to 48 ps (12 of 18 under the 40 ps
       aimed at), transposes 6 and 7 trail by 13 ps; the delay rounds
       overshoot, because a ``BUFx2`` at a memory clock pin adds more than
       the 15 ps allowed for
   * - hold buffers
     - 6,817 after the tree, 985 more at global route (7,801 in the routed
       netlist; 8,736 in the first run)

Global route and detailed route
-------------------------------

Global routing had no overflow (M2 22.7%, M3 22.2%, M4 11.6%, M5 10.2%,
M6 15.2%, M7 4.2% of the resources). Slack on global-route parasitics was
-61.8 ps setup at SS before repair and -34.1 ps after (TNS -153.0), hold
+8.4 ps at SS and -18.5 ps at FF. Detailed routing took 43 minutes on 8
threads and left no marker. The bank gap cleared the 5 markers of the first
run. Extracted through the SPEF (``reports/8_route.rpt``): setup -19.4 ps at
SS (TNS -22.8), hold -14.0 ps at SS and -16.1 ps at FF, 4 slew violations.

ECO
---

The ECO stage ran three times on ``8_route.odb`` and did not finish:

1. It extracted parasitics in its own session before the edits. Extraction
   drops the router's patches from the database, and the router then met
   2,069,615 markers in its first pass and crashed (``checkConnectivity
   break``). The stage now reads ``8_route.spef``.
2. Clock leaf split (1 net, 1 buffer), port flops (2 gates fed from earlier
   nets: ``u_transpose.u_gate_out`` by 45.8 ps and the bypass gate of
   transpose collar 7 by 100.4 ps, 1 delay buffer; the port flops' latency
   then ran 411.7 to 444.7 ps around a mean of 427.5 on the route stage's
   parasitics), repair (807 hold buffers) and 1,991 nets to route again. The
   router stopped in its second pass with DRT-1231, no access point on the
   SE pin of ``u_azimuth.g_lane[1].u_lane.u_sample_delay.stage_q[452]``, a
   flop that the ECO did not change.
3. With the scan enable nets routed again as a whole: DRT-1231 in the
   second pass again, on the D pin of
   ``u_range.g_lane[1].u_lane.g_digit[4].remainder_sum_q[1]``. The stage
   removed that net's wires and started the router again, and was stopped
   in that try for time; sign-off ran on the routed database instead.

Sign-off
--------

``make signoff ECO=0 RECORD=1`` (``signoff run signoff/sva.toml -j 8 --out
build/signoff/full --record``), 18.4 minutes: ``SIGNOFF FAIL``, 21 checks
passed (lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, power, lvs, corners,
parasitics, sdc, constrained, exceptions, goals). ``rtl``, ``routing``,
``ir``, ``drc`` and ``record`` failed only on their rows in
``signoff/pending``, which say what the first run missed: every item under
them passed, and the rows are now removed. Open, with the tool's lines:

::

    OPEN  slack        43 of 54 items passed
      setup/func/SS: -0.019354 ns, transpose 7 rd_out[110] to its collar's mismatch_q; 2 of 23205 endpoints miss
      hold/func/FF: -0.016128 ns, remainder_sum_q[10]/QN to u_transpose.word_q[169]/SI; 10 of 23203 endpoints miss
      hold/shift/FF: -0.016128 ns, the same path; 18 of 26829 endpoints miss
    OPEN  clocks       19 of 24 items passed
      port_skew/func/SS/clk: 0.050895 ns (at most 0.04445), u_transpose.out_data_q[28]/CLK at 0.4777, mean 0.4268; 66 of 222 port registers over
      slew/func/TT: 78.667 ps (at most 60), u_transpose.word_q[508]/CLK; 3 of 10903 pins over
    OPEN  electrical   16 of 19 items passed
      slew/func/SS: 4 pins over; worst _102356_/B 0.3787 ns (at most 0.32)

All three are what the ECO stage is written to repair (not seen to finish),
and the port skew is met at TT
(42.4 ps) and FF. The worst path of each mode and corner of this run was
in ``runs/paths.rst`` as of commit 62c6db4; that file now holds the paths
of a later run (runs/backend_eco.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - static drop, VDD and VSS
     - 3.84%, 4.19%
     - 0.94%, 0.91% (estimate: typical-only memory power)
   * - deck markers judged (113 windows)
     - 299 (M5.W.3, M6.W.2, V7.M7.EN.1)
     - 0
   * - router markers
     - 5
     - 0
   * - worst setup, SS
     - -785.4 ps (scan_in into SI)
     - -19.4 ps (memory read into BIST compare; estimate)
   * - worst hold
     - -164.6 ps (lockup latch)
     - -16.1 ps at FF
   * - port flops from their mean, SS
     - 114.6 ps
     - 50.9 ps
   * - clock pins over 60 ps at TT
     - 66
     - 3
   * - pins over the slew limit, SS
     - 48
     - 4
   * - cells with the macros, without fill and taps
     - 74,019
     - 72,986 (sign-off's ``placed_cells``)
   * - power (TT, sign-off's activity)
     - 167.43 mW
     - 167.61 mW (estimate)

Own checks
----------

``make own-final ECO=0`` on ``final.odb``, ``final.v`` and ``final.spef``
(the route stage's extraction, which is byte for byte the size of
sign-off's ``SS.spef``). The first try stopped at its first command:
``check_floorplan.tcl`` called a method that an odb wire lacks (its walk of
wires above M7 had never met a routed database); that walk is now left to
sign-off's ``routing`` check. The SRAM check then refused ``final.spef``
because 1,212 drivers had no parasitics (over its 1% guard); all of them
drive nets without a load, and the guard now counts only drivers of loaded
nets.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Its bad input
   * - ``check_floorplan.tcl`` on ``final.odb``
     - all passed: utilization 54.08%, 18 macros, 136 south pins in fabric
       order, 12,566 scan flops, 16 chains of 785 to 786 flops
     - swapped south pins and a cut chain each fail
   * - ``scan_flush.py`` on ``final.v``
     - PASS, 16 chains flushed with 256 alternating and 256 random bits each
     - SE tied low mid chain 3: chain 3 fails (115 of 513 bits), no other
   * - ``reset_x.py`` on ``final.v``
     - PASS, control outputs known from edge 3 of each clock
     - ``bist_done`` flop cut from its reset: fails
   * - ``check_slvt.tcl``
     - PASS, 0 of 72,986 cells SLVT
     - a third swapped to SLVT: fails at 33.33%
   * - ``check_sram_paths.tcl`` (SS, extracted, estimate)
     - PASS, worst read 96.4 ps (line buffer 3), worst write 304.2 ps
       (transpose 6), limit 45 ps
     - transpose macros three times slower: all 8 miss the read limit
   * - ``check_clock_slew.tcl``
     - N/A: no SDC sets a clock-path transition limit
     - \-


