=============================
SVA engine: integration notes
=============================

``sva`` is delivered as one flat hardened ASAP7 block, 328.32 x 164.16 um,
with 18 SRAM macros inside. It takes the stream from the frame-buffer
fabric's hardened port on its south edge and returns tiles to it there, and
it is configured as one node of the payload's register ring. Everything else
enters on the north edge. The block uses M1 to M7 for signals and carries
its supply on an M8 and M9 mesh with pins on M9.

The layout described here is run 14 (``runs/backend_run14.rst``): commit
a35e258 built from synthesis in a clean checkout, SIGNOFF PASS in func,
mbist, shift and capture, with one own check open (see "Limits and open
items"). The committed views under ``views/`` are that build's, and its
sign-off figures are in ``runs/signoff.csv``. Figures below are run 14's
unless another source is named. Figures through the memories rest on their
typical-only Liberty view and are estimates.

Pins
====

Every signal pin is on M5, 0.024 um wide and 0.400 um deep at the die edge,
at a pitch of 0.960 um. Positions are pin centres in um from the die's
lower-left corner, as ``flow/floorplan.tcl`` places them.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins, west to east
     - x of first and last pin
   * - fabric input
     - south
     - ``in_valid``, ``in_ready``, ``in_eol``, ``in_eot``, ``in_data[0]`` to
       ``in_data[63]``
     - 99.324 to 163.644
   * - fabric output
     - south
     - ``out_data[63]`` to ``out_data[0]``, ``out_eot``, ``out_eol``,
       ``out_ready``, ``out_valid``
     - 164.604 to 228.924
   * - scan in
     - north
     - ``scan_in[0]`` to ``scan_in[15]``
     - 47.916 to 62.316
   * - ring
     - north
     - ``ring_in_valid``, ``ring_in_frame``, ``ring_in_data[7]`` to
       ``ring_in_data[0]``, ``ring_clk``, ``ring_rst_n``, ``ring_out_valid``,
       ``ring_out_frame``, ``ring_out_data[7]`` to ``ring_out_data[0]``
     - 120.108 to 140.268
   * - core and test
     - north
     - ``test_mode``, ``scan_en``, ``clk``, ``rst_n``, ``bist_done``,
       ``bist_fail``
     - 169.740 to 174.540
   * - scan out
     - north
     - ``scan_out[0]`` to ``scan_out[15]``
     - 231.900 to 246.300

The 136 south pins follow the fabric port's own pin order, pin for pin, so
the port connects straight across without crossing wires.
``scripts/check_floorplan.tcl`` checks that order on ``final.odb``. The
ports' functions and protocols are in the interface document
(``doc/interface.rst``), and the ring registers in ``doc/ring_map.rst``.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Loads
   * - ``clk``
     - 889 ps (1.125 GHz)
     - the payload's core clock, which also clocks the fabric port
     - 12,514 flops, 18 memories
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - the payload's register ring clock, shared with the other ring nodes
     - 350 flops (the ring node and the synchronizers on its side), the scan
       lockup latch

The two clocks are asynchronous to each other in ``func`` and ``mbist``.
Every crossing between them is a two-flop synchronizer or a bus held still
under a four-phase handshake, so the chip needs no relation between them. In
``shift`` and ``capture`` the tester drives both pins with one 10 ns
waveform, and the two must rise together. ``sva_shift.sdc`` times the scan
path from the ``ring_clk`` flops into the ``clk`` flops with the two clocks in
phase, and ``sva_capture.sdc`` gives both clocks the same edges, so the
crossing registers (the configuration bus into ``held_config_q`` and the
synchronizers' first stages) are timed for hold in both test modes.

The block has its own clock trees (``BUFx12`` under a ``BUFx16f`` root).
The 239 port flops of ``clk`` see their clock 316.1 to 363.4 ps after the
``clk`` pin at SS (mean 345.2 ps, the ECO stage's report on the flow's
extraction), and sign-off holds them within 5% of the period of their mean
(38.9 ps at worst). The flop counts are those of
``scripts/check_floorplan.tcl`` and ``flow/stitch.tcl``.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Entered by
   * - ``func``
     - 0
     - 0
     - ``clk`` 889 ps, ``ring_clk`` 10 ns
     - both resets, then the configuration and CTRL.ENABLE written on the
       ring, and a write of 1 to COMMIT
   * - ``mbist``
     - 0
     - 0
     - as ``func``
     - CTRL.ENABLE cleared with a commit, STATUS read until one read shows
       ENABLED 0 and IDLE 1, then a write of 1 to BIST_CTRL. The block
       returns to ``func`` by itself when ``bist_done`` rises
   * - ``shift``
     - 1
     - 1
     - both 10 ns from the tester, in phase
     - the two pins set with the clocks stopped or at 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns from the tester, in phase
     - ``scan_en`` lowered after a scan load, for the capture pulses of a
       stuck-at pattern

In ``func`` the engine takes beats once it holds a configuration with ENABLE
set. STATUS.CONFIGURED and STATUS.ENABLED show that, and ``in_ready`` rises.
``mbist`` differs from ``func`` only in the BIST select register
(``u_bist.select_q``), which a BIST start sets and which clears as
``bist_done`` rises. The register changes at speed, so neither mode holds it
constant, and both SDCs time both collar paths of every memory and the
register's own paths.
Streams stay idle in ``mbist``, with ``in_ready`` low. ``test_mode`` and
``scan_en`` must be held at 0 outside scan test. In ``capture`` the
memories are disabled and each collar's bypass register drives the read
data, and every scan flop takes its functional input. Every mode SDC holds both
constant, and the flow bounds their fan-out to 5 ns, half the shift period.
They must therefore change only with the clocks stopped or at 10 ns, never
with ``clk`` at speed.

Resets
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - After release
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles, with ``clk`` running
     - ``in_ready`` low until the core holds a copy of the committed
       configuration (doc/plan.rst, "Core reset")
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles (40 ns), with ``ring_clk`` running
     - staging and committed registers at their defaults, STATUS.RING_RESET
       set, the node drops beats until the next ``ring_in_frame``

Both pins are active low and asynchronous at the pin. Each is taken through
a two-flop synchronizer in its own domain, and every flop has a synchronous
reset or none, so the clock must run during reset. ``in_ready``,
``out_valid``, ``bist_done``, ``bist_fail`` and ``ring_out_valid`` are low
from the cycle in which their domain's synchronized reset is asserted, two
edges after the pin falls, so no handshake completes on a port whose logic is
in reset. At power-up both resets
are asserted together, and the order of release is free. The core then holds
the default set, with ENABLE clear, so ``in_ready`` stays low until a commit
with ENABLE set. A core reset loses the output of any frame in flight, so the
fabric port must discard a partial frame it holds when the engine's core is
reset. The host that drives the resets arranges this.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (ASAP7 TT).
The slow corner is 0.63 V at 100 C and the fast corner 0.77 V at 0 C. The
supply pins are the M9 stripes of the mesh, which run over the whole die
height, and the M8 stripes reach the east and west die edges. The chip grid
connects on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Centres (um), k = 0 to 15
   * - M9, ``VSS``
     - vertical
     - 1.6
     - 20
     - x = 6.32 + 20 k
   * - M9, ``VDD``
     - vertical
     - 1.6
     - 20
     - x = 8.42 + 20 k
   * - M8, ``VSS``
     - horizontal
     - 1.6
     - 10
     - y = 6.32 + 10 k
   * - M8, ``VDD``
     - horizontal
     - 1.6
     - 10
     - y = 8.42 + 10 k

``flow/settings.tcl`` sets the mesh as width 1.6 um, spacing 0.5 um and
offset 2.0 um from the core edge (4.32 um inside the die) on both layers,
with a pitch of 10 um on M8 and 20 um on M9. Under the mesh, M7 straps (0.544
um every 10.8 um) join the M6 straps to M8, and M5 and M6 straps (5.4 um
pitch) feed the M1 and M2 rails and the memories' M4 supply bars.

Sign-off's ``power`` check gives 167.6 mW at TT (estimate). It times
``func`` mode on the extracted parasitics with ``clk`` at 889 ps and takes
its activity from the bench's ``test=workload`` run (N = 2, a 1,024 x 1,024
frame between two short frames, the sink always ready), and it adds 2.0 mW
on each 256x64 and 3.0 mW on each 256x128 macro (44.0 mW). The memories take
101.4 mW of the total (57.4 mW from their typical-only fakeram model), the
standard cells 66.3 mW, of which the clock network's buffers, inverters and
gates about 21.4 mW; leakage is 2.4 mW. The static drop is 0.89% of the
supply (6.3 mV, estimate), with the same memory power. The split comes from
sign-off's per-instance power table of run 14.

Views
=====

``make views`` builds the hand-off views into ``build/views/`` from the
flow's final database. The LEF and the three Liberty files are also
committed under ``views/``, and sign-off's ``rebuilt`` check holds them to
the build. The committed ones come from run 14 (commit a37d61c). Release
1.1 (doc/release.rst, commit 06e6b82) holds run 11's, and release 1.0
(commit db9e72e) run 8's; the LEF is the same in all three.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sva.gds``
     - the layout. The memories are empty cells (``fakeram_256x64``,
       ``fakeram_256x128``), because the kit gives them no layout
   * - ``sva.v``
     - the final netlist, with the scan chains stitched
   * - ``sva_scan_chains.txt``
     - each chain with its ports, length and flop order, walked from the
       database (``scripts/views_scan_chains.tcl``)
   * - ``sva.lef``
     - the abstract: signal pins on M5, obstructions on M1 to M7, VDD and VSS
       on the M9 mesh and its M8 straps
   * - ``sva_ss.lib``, ``sva_tt.lib``, ``sva_ff.lib``
     - timing models of the ports at each corner
   * - ``sva_ss.spef``, ``sva_tt.spef``, ``sva_ff.spef``
     - parasitics. ASAP7 has one set of extraction rules, so the three come
       from the same extraction
   * - ``sva_func.sdc``, ``sva_mbist.sdc``, ``sva_shift.sdc``,
       ``sva_capture.sdc``
     - the constraints that sign-off reads for each mode, with their
       ``source`` lines inlined. ``sva_capture.sdc`` is the stuck-at capture
       mode (``constraints/sva_capture.sdc``).
       The Liberty views are timed in ``func`` alone

``make views-integration`` reads the committed LEF and the SS and FF views,
checks the LEF's south pins against the fabric order pin for pin, and times
a minimal top (``tests/cases/integration/``) with a register of the fabric
port on every stream pin and a ring node on the ring pins, at the budgets
of ``constraints/sva_budgets.sdc``. ``views/README.md`` says what the timing
views assume: the top propagates its clocks, and applies the early ratio
given in each file's header as an early derate on the ``sva`` instance.

Timing budgets
==============

The budgets count from the clock edge as it reaches the block's registers
(their mean arrival), not from the clock pin. Every minimum delay is 0, and
uncertainty is 27 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``in_*``, ``out_*`` (fabric)
     - ``clk``
     - 355 ps
     - 400 ps
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``bist_done``, ``bist_fail``
     - ``clk``
     - 444.5 ps (half the period)
     - 444.5 ps
   * - every port in ``shift`` and ``capture``
     - ``clk`` or ``ring_clk``
     - 5 ns
     - 5 ns

So a fabric input may reach its pin up to 355 ps after the edge at the
block's registers, and the fabric has 400 ps from an output pin to its own
capture, setup included. ``scan_en`` and ``test_mode`` are constants in
every mode SDC (see "Modes"), and ``scan_in`` reaches SI pins only and is
bounded to 5 ns in ``func`` and ``mbist`` too. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every port carries 4 fF. The signal slew limit is
320 ps.

The Liberty models are written on the routed parasitics with these budgets
and with no driving cell on ``clk`` and ``ring_clk``. Their arcs therefore
start at an ideal edge on the clock pin and include the block's own clock
insertion, and the chip's clock driver and its slew are left to chip timing.
Arcs through the memories are estimates.

Scan
====

Every flop is an ``SDFH`` scan flop, and the 16 chains each run from
``scan_in[i]`` to ``scan_out[i]`` through a ``BUFx2`` at each end. In test
mode the memories are disabled and the logic reads a bypass register in each
collar in their place, so the memory contents are left to MBIST.

All 16 chains hold 804 flops, an even count, so each ``scan_out`` shows
the bit that entered its ``scan_in`` 804 shifts earlier, not inverted.

Each flop stores its SI value and passes it on inverted from QN, so the flop
in position k of a chain (counting flops only) holds ``scan_in`` XOR (k mod
2). Chain 6 begins with the 350 ``ring_clk`` flops, then passes through the
lockup latch ``scan_lockup_latch`` (``DLLx1``, transparent while ``ring_clk``
is low, not inverting) into its ``clk`` flops. A full load takes 804 shifts,
8.04 us at 10 ns. ``sva_scan_chains.txt`` among the views is the reference
for the order. The project's shift simulation (``scripts/scan_flush.py``)
passed through all 16 chains of ``final.v``.

MBIST
=====

March C- runs on all 18 macros at once and takes 2,613 ``clk`` cycles from
the ring's data beat of the BIST_CTRL write to the rise of ``bist_done``
(sign-off's bench). The host runs it in five steps:

1. Clear CTRL.ENABLE, write COMMIT, and read STATUS until one read shows
   ENABLED 0 and IDLE 1.
2. Write 1 to BIST_CTRL.
3. Wait for ``bist_done`` or BIST_STATUS.DONE. If ERRORS.BIST_REFUSED is set
   instead, the start was refused. Go back to step 1.
4. Read ``bist_fail`` or BIST_STATUS.FAIL, and then FAIL_MAP_0, FAIL_MAP_1
   and FAIL_MAP_2 in that order.
5. Set CTRL.ENABLE again with a commit.

A start while a frame is in flight is refused and sets ERRORS.BIST_REFUSED.
``bist_done`` and ``bist_fail`` hold until the next accepted start or core
reset. Each fail map bit, with its macro instance, function and place, is
listed in ``doc/ring_map.rst``.

Limits and open items
=====================

The items below stand as of run 14 and of ``signoff/pending`` and the
README's "Known weaknesses".

- Sign-off: SIGNOFF PASS in func, mbist, shift and capture (29 checks,
  ``rebuilt`` among them). Setup +12.2 ps at SS and hold +3.2 ps at FF at
  worst, capture included. In shift and capture the ``ring_clk`` to ``clk``
  crossing registers are timed for hold with both clocks in phase, and in
  func and mbist the BIST select register ``u_bist.select_q`` is timed at
  889 ps. Every port register stands within 5% of the period of the mean
  clock latency (38.9 ps at worst, against 44.45 ps). The integration check
  on the committed views passed at SS (setup 53.0 ps, hold 37.0 ps at
  worst) and at FF (setup 212.3 ps, hold 0.1 ps at ``scan_out[14]``).
- The project's own clock tree check misses its limits (doc/plan.rst,
  "Clock tree") at SS on one memory lead: transpose 6 at 65.1 ps, above 65
  ps. Insertion and spread meet their limits at both corners (latest
  register 423.6 ps, spread 81.3 ps at SS), and every lead is inside at FF.
  A lead above the window costs setup margin at the memory's inputs;
  sign-off's setup at SS, which times them, passed (+12.2 ps at worst in
  the block). A top that times the ports against the views sees the
  registers' real latencies, which the views carry.
- The memories have a typical Liberty view only. Every timing, power and
  drop figure through them is an estimate, and the block's Liberty inherits
  that.
- The memories have no layout in ``sva.gds``, and LVS traces metal to cell
  pins only, because ASAP7 has no device deck. ASAP7 has no antenna rules
  either.
- Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed by sign-off in
  the ``capture`` mode at SS, TT and FF (hold +7.5 ps at SS and +3.2 ps at
  FF). Its SDC is ``sva_capture.sdc`` among the views. The Liberty views
  model ``func`` only.
- One mutant of the sign-off draw survives the bench (an inverted test
  enable of one collar's bypass gate); a formal run proves that it changes
  no memory output while ``test_mode`` is static (``tests/formal/``).
- Clock insertion is about 400 ps at SS (tree stage); on the final layout
  the mean register latency is 365.0 ps at SS and the latest 423.6 ps
  (doc/plan.rst, "Clock tree"; runs/clock_tree.rst).
- The views are built by ``make views`` from the final database of run 14.
  Shift and capture are not timed at the top by the integration check, and no
  top-level router has read the LEF.
