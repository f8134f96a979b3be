Scan chains, clock tree and routing
===================================

.. note::

   Found in the second routed run (``runs/backend_signoff.rst``): the routed
   slack figures of this record (``reports/8_route.rpt``: +71.3 ps setup,
   -59.5 ps and -47.4 ps hold) were timed without wire parasitics.
   ``extract_parasitics`` with two corners defined annotated no net. The
   sign-off figures below are sign-off's own and are not affected.

The first run of the back end, from ``5_place.odb`` of commit 5d13867 (RTL of
f6bd8d2, P = 10) through ``flow/stitch.tcl``, ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/route.tcl``, with the flow files of this
record uncommitted and the default make variables::

    make route

``final.gds`` was then streamed with the command of ``make gds``, run by
hand because the failed route stage had removed ``8_route.odb``. Twice during
the run, ``flow/backend.tcl`` and ``flow/global_route.tcl`` were edited in
ways that change only reports and logging (the fanout count, which crashed
after global routing, and ``-verbose``). The stamps of the finished stages
were brought up to date by hand rather than rerunning them.

The RTL changed after this synthesis (commit 1884d5b clears the solver tags'
flush bit and the output flags in reset), so this layout is one RTL change
behind the tree.

Scan chains
-----------

The 12,566 flops are in 16 chains of 785 or 786 flops. The 282 ``ring_clk``
flops head chain 6, followed by ``scan_lockup_latch`` and 504 ``clk`` flops.
All seven synchronizers keep their first and second stage next to each other.
The chains add about 40 mm to the half-perimeter wire length (391,832 um after
placement, 431,431 um after stitching), and legalizing the 33 new cells moved
none by more than 0.8 um. ``make check-stitch`` passed, and
``make check-stitch-negative`` failed as it should::

    ok   16 chains of 785 to 786 flops
    FAIL 12181 of 12566 scan flops on the 16 chains

Clock tree
----------

The first tree was built with sink clusters of 20 flops within 40 um and the
memories hung on the ``clk`` tree net whose arrival best matched their
target, wherever it was. It gave 313 ps of skew on ``clk`` at the slow
corner, the memories came 21 to 255 ps after their launching registers
instead of 40 ps before, and hold repair stopped at its limit of 20% more
cells (11,422 buffers) with hold still at -216 ps (SS) and -204 ps (FF).

We built the tree three more ways in a scratch session and compared the
latency spread at the slow corner, before any repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk skew (ps)
   * - clusters of 20 within 40 um
     - 313
   * - clusters of 12 within 25 um
     - 137
   * - builder's own clustering, BUFx12
     - 117
   * - the same with BUFx4, BUFx8 and BUFx12 allowed
     - 117

With the builder's own clustering the branches behind each ICG were tight
(0.2 to 32 ps inside a branch), but the branch means ran from 426 to 516 ps.

The stage now keeps the builder's clustering, delays the early gated
branches at their ICG (16 delay buffers in two rounds) and gives each memory
its own buffer from a nearby, early enough tap, followed by delay buffers
(``doc/flow.rst``, "Clock tree"). From ``reports/7_cts_tree.rpt``, after
repair and legalization:

.. list-table::
   :header-rows: 1

   * - Flops
     - Sinks
     - Latency (ps)
     - Skew (ps)
   * - ``clk``, all
     - 12,284
     - 443.3 to 547.2, mean 478.5
     - 103.9
   * - ``clk``, behind the 29 ICGs
     - 11,659
     - 443.3 to 542.0
     - 98.7
   * - ``clk``, ungated
     - 625
     - 467.3 to 547.2
     - 79.8
   * - ``ring_clk``
     - 283
     - 149.3 to 168.1
     - 18.8

Before repair the ``clk`` spread was 465.1 to 548.2 ps (83.1 ps).
Twelve memories lead their launching registers by 21 to 32 ps. Line-buffer
macros 8 and 9 trail them by 3 and 11 ps, and transpose macros 4 to 7 by 15
to 19 ps, because the taps chosen for them were still too late after the
long branch. The launch means in that table are those measured when the
memories were hung, before repair.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS WNS / TNS
     - Hold SS WNS / TNS
     - Hold FF WNS / TNS
     - Hold buffers
   * - after the tree, before repair
     - -39.1 / -820.8
     - \-
     - -95.9 / -28,240 (both corners)
     - \-
   * - ``7_cts.odb``
     - -15.5 / -27.8
     - -11.5 / -65.3
     - -9.1 / -44.7
     - 6,705
   * - global route, before repair
     - -92.0 / -2,506.4
     - -63.8 / -5,351.7
     - -77.3 / -10,300.4
     - \-
   * - ``8_global_route.odb``
     - -47.5 / -461.0
     - +7.9 / 0
     - -6.8 / -23.1
     - 2,031 more

Setup at FF was +117.6 ps or better throughout. Slack is from placement or
global-route parasitics with both corners loaded in one session. The worst
setup paths after global route end at ``u_bist.g_transpose[4]`` and
``[6]`` ``.u_collar.mismatch_q``, the BIST compare of the read data, whose
memories are clocked late.

Global routing finished without overflow (the stage stops on any, and no
congestion report was written). The router's own congestion table was not
printed, because ``global_route`` ran without ``-verbose``, which the script
now passes. That flag changes only the log, and the stage was not rerun for
it.

Detailed routing
----------------

Filler placement put 124,106 fill and decap cells. The router took about 17
minutes for its first pass (20,094 markers), 7.5 for each of the next two
(2,061, then 1,223), and was down to 10 markers after its fifth iteration and
to 5 after its seventh. Those 5 never cleared::

    violation type: Metal Spacing
        srcs: inst:u_bist.g_linebuf\[6\].u_collar.g_narrow.u_sram.u_ram net:u_bist.g_linebuf\[7\].u_collar.g_narrow.u_sram.rdata\[0\]
        bbox = (72.5760, 117.8400) - (72.6000, 117.8880) on Layer M4

One marker sits on each line-buffer bank, at y = 117.84 um, where half 1
stands on half 0 of the same bank. The lowest pin of the upper macro
(``rd_out[0]``, 48 nm above its bottom edge) can only be reached on M4 along
the top edge of the lower macro, whose M4 obstruction reaches that edge. The
router cannot mend it, so the cause is in the floorplan: the two halves of
a bank abut. A gap of a few M4 tracks between them (for instance 0.48 um,
ten tracks, with half 0 lowered by that much) should clear it. The floorplan
stage was not changed in this run.

The stage wrote ``final.odb``, ``final.def`` and ``final.v`` and then stopped
on the markers, as it should, so make removed ``8_route.odb``. ``final.gds``
was streamed from ``final.def`` with the command of ``make gds`` (129 cells,
the memories empty). ``check_antennas`` found 0 net and 0 pin violations,
which says nothing on ASAP7, whose technology LEF has no antenna rules.

Results after routing, from ``reports/8_route.rpt`` (parasitics from
``extract_parasitics`` with the platform's rules, both corners in one
session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells without fill and taps
     - 74,019 with the 18 macros (204,793 with 124,106 fill and decap and
       6,668 taps)
   * - Hold buffers
     - 8,736 (6,705 after the tree, 2,031 at global route)
   * - Design area
     - 29,592 um2 (60%)
   * - Setup WNS, TNS at SS
     - +71.3 ps, 0
   * - Setup WNS at FF
     - +304.1 ps
   * - Hold WNS, TNS at SS
     - -59.5 ps, -19,502 ps
   * - Hold WNS, TNS at FF
     - -47.4 ps, -12,904 ps
   * - Slew and capacitance violations
     - 0, 0
   * - Global-route overflow
     - none
   * - Router markers
     - 5 (M4 spacing, one a line-buffer bank)

Setup gained about 120 ps from global route to extraction and hold lost
about 65 ps. The worst hold paths run from ``scan_in`` to the head of a
chain, which the port budget (minimum input delay 0 from the mean clock
arrival) leaves without the clock's insertion delay, and into the transpose
memories::

    Startpoint: scan_in[10] (input port clocked by clk)
    Endpoint: u_ring.held_config_q[17]$_SDFFE_PP0P_
             -59.51   slack (VIOLATED)
    Startpoint: u_transpose.odd_beat_q[1]$_DFF_P_
    Endpoint: u_bist.g_transpose[2].u_collar.g_wide.u_sram.u_ram
             -59.21   slack (VIOLATED)

These are what the ECO stage is for. It was not run in this session.

Sign-off
--------

``signoff run build/flow/sva_signoff.toml -j 8 --out build/flow/signoff_full``,
where ``sva_signoff.toml`` is ``signoff/sva.toml`` of commit 5b2999e with the
flow's additions (none were left), on ``final.odb``, ``final.gds`` and
``1_synth.v``. It took 21 minutes and ended ``SIGNOFF FAIL`` with 21 checks
passed: lock, size, structure, placement, grid, design, crossings, equiv,
lvs, bench, parasitics, corners, coverage, macros, exceptions, sdc,
constrained, power (167.43 mW), gatesim, mutants and goals. Antenna is N/A
(no rules in the kit). ``record`` stopped with an error because
``runs/signoff.csv`` has no row for the scratch configuration's name
(``sva_signoff``), which says nothing about the design. ``rtl`` failed 81 of 12,748 registers (``u_range.tag_q``,
``u_transpose.out_data_q`` and others), which are the registers that commit
1884d5b changed after this synthesis.

The failures::

    FAIL  slack        39 of 54 items passed
      setup/func/SS: -0.7854 ns, scan_in[6] to u_ring.ring_out_frame_q$_DFF_P_/SI; 14 of 23197 endpoints miss
      hold/func/SS: -0.16459 ns, scan_lockup_latch/Q to u_range.g_lane[1].u_lane.u_sample_delay.stage_q[403]$_DFF_P_/SI
      hold/func/FF: -0.10351 ns, same path; 72 of 23195 endpoints miss, by 0.4663 ns in all
      (the same in mbist, and at TT)
    FAIL  electrical   13 of 19 items passed
      slew/func/SS: 48 pins over; worst _091221_/B1 0.3849 ns (at most 0.32)
      slew/func/TT: 9 pins over; worst _091221_/B1 0.3278 ns (at most 0.32)
      (the same in mbist and shift)
    FAIL  clocks       15 of 24 items passed
      port_skew/func/SS/clk: 0.1146 ns (at most 0.04445), u_transpose.out_data_q[2]$_DFF_P_/CLK at 0.5305, mean 0.4159; 67 of 235 port registers over
      slew/func/TT: 225.5 ps (at most 60), u_bist.g_transpose[7].u_collar.command_addr_q[7]$_DFF_P_/CLK; 66 of 10903 pins over
      (the same at TT and FF, in mbist, and the slew in shift)
    FAIL  routing      5 of 6 items passed
      rules/Metal_Spacing/M4: 5, the router's markers at y = 117.864 um on the five line-buffer banks
    FAIL  drc          3 of 6 items passed (113 of 561 windows)
      rule/M5.W.3: 104 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (139.64, 0.00) and 101 more
      rule/M6.W.2: 151 of 'Max. vertical width of M6 : 640nm' at (64.21, 68.42) and 148 more
      rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (118.02, 107.10) and 41 more
    FAIL  ir           0 of 2 items passed
      drop/VDD: 3.8414 % (at most 3), 26.9 mV at clkbuf_6_24_0_u_azimuth.g_lane[0].u_lane.clk (121.392, 116.37)
      drop/VSS: 4.1864 % (at most 3), 29.3 mV at clkbuf_9_226__f_u_range.g_lane[0].u_lane.clk (131.004, 26.46)

The worst setup and hold misses are paths into SI pins, which sign-off times
in func and mbist even with ``scan_en`` held at 0. The flow reads
``sva_scan.sdc``, which bounds ``scan_in`` to 5 ns and the lockup latch path
to 5 ns without a hold check, but the sign-off modes do not read it. Listing
``constraints/sva_scan.sdc`` after the mode SDC in the ``func`` and ``mbist``
entries of ``signoff/sva.toml`` should clear those two, and was not tried.
The other hold misses (72 endpoints at FF in func) and the 48 slew misses
are for the ECO stage, which was not run.

The drc failures come from stages before this run. M5.W.3 sits on the pins
of the die edges, whose 48 nm width is twice the M5 minimum. M6.W.2 and
V7.M7.EN.1 sit on the power grid, where the M5 to M8 via stacks pass M6 and
M7. Neither was looked into further.

The port registers are balanced to the whole tree but not to each other:
the 235 registers on port paths spread over about 115 ps around their mean,
where the limit is 5% of the period (44.45 ps). The fabric output registers
in ``u_transpose`` are the latest. The tree needs the port registers held
to their own mean, for instance by delay buffers on their leaf nets in the
way the branch balance does it for the ICGs. The clock slew misses (66 pins
over 60 ps at TT) were not looked into. The static drop is over the 3% of
the specification on both rails, with the worst points under the solver
array's clock buffers in the middle of the south band.

Not done
--------

- The floorplan gap between the halves of each line-buffer bank, which the
  5 router markers call for.
- The ECO stage on this database: the hold misses into SI pins and the
  memories, and the 48 slew misses. ``flow/eco.tcl`` has not been run yet.
- Sign-off with ``sva_scan.sdc`` in the func and mbist modes.
- The memory clock leads of line-buffer macros 8 and 9 and transpose macros
  4 to 7, which trail their launching registers. The tap choice should count
  the branch's own delay.
- Hold buffers came to 8,736, against about 3,400 in the projection of
  ``runs/sizing.rst``, and the block holds 74,019 cells against the planned
  48,000.
- A rerun from synthesis on the current RTL.

Picture
-------

``runs/routed.png`` was, as of this run's commit, ``final.def`` drawn by
``flow/image.py`` (cell outlines and M4), scaled to 800 by 400 pixels; it
now shows a later run (runs/backend_eco.rst). Fill and decap cells cover the
free rows.
