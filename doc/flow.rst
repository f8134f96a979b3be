Physical flow
=============

The block is built flat with our own Yosys and OpenROAD Tcl, one script per
stage under ``flow/``. Each stage reads the previous checkpoint and writes its
own file under ``build/flow/``. Every number that sizes the floorplan, the grid
or the placement is in ``flow/settings.tcl``, and the constraints are in
``constraints/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - Synthesis
     - ``flow/synth.tcl``
     - ``1_synth.v``, ``reports/1_synth_stat.rpt``
   * - Floorplan
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, ``reports/2_floorplan.rpt``
   * - Scan swap
     - ``flow/scan.tcl``
     - ``3_scan.odb``, ``reports/3_scan.rpt``
   * - Power grid
     - ``flow/pdn.tcl``
     - ``4_pdn.odb``
   * - Placement
     - ``flow/place.tcl``
     - ``5_place.odb``, ``5_place.def``, ``5_place.png``, ``reports/5_place*.rpt``
   * - Scan chains
     - ``flow/stitch.tcl``
     - ``6_stitch.odb``, ``scan_chains.txt``, ``reports/6_stitch.rpt``
   * - Clock tree
     - ``flow/cts.tcl``
     - ``7_cts.odb``, ``reports/7_cts*.rpt``
   * - Global routing
     - ``flow/global_route.tcl``
     - ``8_global_route.odb``, ``reports/8_global_route*.rpt``
   * - Detailed routing
     - ``flow/route.tcl``
     - ``8_route.odb``, ``8_route.spef``, ``reports/8_route*.rpt``
   * - ECO
     - ``flow/eco.tcl``
     - ``9_eco.odb``, ``final.odb``, ``final.def``, ``final.v``,
       ``final.spef``, ``reports/9_eco*.rpt``
   * - Stream
     - ``flow/stream.py``
     - ``final.gds``

``make place`` runs the first five, ``make route`` runs on to the routed
database, ``make eco`` runs the ECO stage and ``make gds`` streams its
result. The scripts from the scan chains on
share ``flow/backend.tcl``, which holds their settings, so that a change there
does not rerun synthesis and placement. A stage is rerun when the content of its
scripts, its settings or its make variables changes, not only their dates.
Tool threads follow ``THREADS`` (default 8). The RTL comes from ``RTL_FILES``,
which defaults to every ``rtl/*.sv`` with ``sva`` as the top.

Synthesis
---------

We synthesize at the slow corner (SS, the platform's WC) with LVT as the first
Vt and RVT loaded beside it. The hierarchy is kept until the flops are mapped,
so that every flop carries its register name (``u_bist.select_q$_SDFFE_PP0P_``).
Flattened earlier, a register is named after whichever alias sorts first, which
for the BIST select is a collar port.

Flops are mapped to the DFFHQN family only. ``DFFHQx4`` and every other flop
without a scan twin are on the don't-use list. Clock gates are the
``ICGx1_ASAP7_75t_R`` instances of ``sva_clock_gate``. ABC maps at the 889 ps
target with no adder map, so FAx1 and HAxp5 are never used.

Floorplan
---------

The die is 328.32 x 164.16 um, fixed at RTL freeze (``fixed_die_width`` and
``fixed_die_height`` in ``flow/settings.tcl``), with a core margin of 4.32 um
on each side. The figures come from the synthesized area by the rule in the
plan (doc/plan.rst, "Outline at RTL freeze"). The stage stops when the
utilization that it measures lies more than one point from 54%.

The macro area is 10 x 16.72 x 42.00 + 8 x 16.72 x 84.00 = 18,258 um2. The macro
row needs 5 x 16.72 + 2 x 9 = 101.6 um for the line buffers and
8 x 16.72 + 4 x 9 = 169.8 um for the transpose memories. The floorplan stage
stops if the core leaves less than 30 um for the middle gap or less than 60 um
for the south band (about 64 um is planned).

The 18 macros stand in one row along the north edge of the core, 84 um tall:

- Line-buffer banks 0 to 4 at the west. Each bank is a column of two 256x64
  macros, half 0 below half 1, so the even beats sit next to the azimuth array.
- Transpose macros k = 0 to 7 at the east, strip A (k = 0 to 3) west of strip B.
- Columns are mirrored in pairs. An even column is MY, with its pins on the
  east edge, and the odd column east of it keeps R0, with its pins on the west
  edge. The two pin edges face each other across a 9 um channel that holds the
  collars and the first bank mux. The back edges abut.
- Bank 4 has no partner and faces the middle gap, where the ring interface
  and the BIST controller are placed.
- The outer columns are flush with the core edges, so that no short row is
  left between a macro and the core boundary.

The scripts find the macros by master and by name, which may include the
collar's generate block (``u_bist.g_linebuf[0].u_collar.g_narrow.u_sram.u_ram``).
Macro origins are on the site grid in x and on the 48 nm M4 track grid in y, so
the macro pins land on tracks. Each macro has a 1 um halo, and rows are cut
around macro and halo. The rows left in a channel are 7 um long. In ASAP7 the
endcap is the tap cell, so every channel row starts with a tap. The floorplan
script still looks for rows with no tap and adds one, and it reports how many.

The south band under the macros holds the framer and range array over the
input pins, the azimuth array under the banks and the transpose sequencer over
the output pins.

Pins
----

All pins are on M5. The south edge carries the fabric interface, 136 pins at a
pitch of 0.960 um, centred on the die, in this order from west to east:
``in_valid``, ``in_ready``, ``in_eol``, ``in_eot``, ``in_data[0]`` to
``in_data[63]``, ``out_data[63]`` to ``out_data[0]``, ``out_eot``, ``out_eol``,
``out_ready``, ``out_valid``.

The north edge carries four groups at the same pitch:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Centred over
   * - Scan in
     - ``scan_in[0]`` to ``scan_in[15]``
     - the line buffers
   * - Ring
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``ring_out_*``
     - the middle gap
   * - Core
     - ``test_mode``, ``scan_en``, ``clk``, ``rst_n``, ``bist_done``, ``bist_fail``
     - 8 um east of the die centre
   * - Scan out
     - ``scan_out[0]`` to ``scan_out[15]``
     - the transpose memories

Scan
----

``scan_replace`` crashes on ASAP7, so ``flow/scan.tcl`` rebuilds every DFFHQNx1
to x3 as SDFHx1 to x3 with the same name and nets. SE is connected to
``scan_en``. Until the chains are stitched, SI is looped to the flop's own QN,
which needs no tie cells.

``flow/stitch.tcl`` builds the 16 chains on the placed design. The flops are
ordered along a snake that runs up one 10 um column of the core and down the
next, from west to east, and the order is cut into 16 runs of equal length.
Each column is cut into 20 um stretches, and inside a stretch the flops of
one clock branch (the nearest clock gate above them, or none) follow each
other. Ordered by place alone, the chains stepped between branches at almost
every flop, and 3,414 scan-in pins needed a hold buffer at the tree stage
(1,405 with the branch order). The flops are found by tracing each clock pin
back through the clock gates to its port:

- The ``ring_clk`` flops (350 in run 14) head the chain whose stripe holds their centroid
  (chain 6). A lockup latch (``scan_lockup_latch``, DLLx1, transparent low on
  ``ring_clk``) follows the last of them, and the chain goes on into ``clk``
  flops.
- Each synchronizer's first stage is followed in its chain by its own second
  stage, so no chain ends on a first stage and its scan path leads only to
  the next stage of the same synchronizer.
- Every chain starts at a ``BUFx2`` from ``scan_in[i]`` and ends at a
  ``BUFx2`` that drives ``scan_out[i]``. The RTL's tie cell on ``scan_out[i]``
  is removed.
- The last flop of a chain drives ``scan_out`` and so counts among the port
  flops whose clock latency sign-off holds to their mean. Each chain ends on
  the flop of the ungated ``clk`` tree among its members that lies nearest
  its ``scan_out`` pin (one chain has none and ends on its member nearest
  the pin).

Every SDFH stores its SI value and passes it on inverted from QN, so the
chains invert. The flop in position *k* of a chain (counting flops only)
holds ``scan_in`` XOR (*k* mod 2), and ``scan_out`` is ``scan_in`` inverted
when the chain has an odd number of flops. The latch does not invert.
``scan_chains.txt`` lists each chain in shift order, one cell a line, with
the chain, the position, the instance, its clock and whether it holds the
inverted value. The scan shift simulation must read it from there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over core and macros
     - 0.120
     - 5.4
   * - M6
     - horizontal straps over core and macros
     - 0.288
     - 5.4
   * - M7
     - vertical straps that join M6 to M8
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh over the die
     - 1.6
     - 10
   * - M9
     - vertical mesh over the die, block supply pins
     - 1.6
     - 20

Each width is one that the technology LEF's width table lists for its layer.
M6 and M8 both run east-west, so the M7 straps join them; M6 to M7 vias use a
cut pitch of 0.078 um to keep V6 spacing, and M8 to M9 vias 0.114 um. The
first grid had no M7 straps and stacked vias from the M5 straps straight to
M8. Those stacks drew M6 and M7 pads as tall as the M8 strap (1.6 um), which
broke M6.W.2 (151 markers) and V7.M7.EN.1 (44), and fed each M5 strap only
every 20 um, which left a static drop of 3.84% (VDD) and 4.19% (VSS) against
3% (runs/backend_route.rst). The present grid, drawn alone without cells
(``build/pdn_scratch``), passed sign-off's ``drc`` on the deck's sample of
113 windows. The macros' supply bars are on M4 and are joined to the M5
straps by a macro grid. M8 and M9 have no resistance in the platform, so the
flow gives them 8.4e-3 and 8.9e-3 ohm per square. The stage fails if any
instance has a supply pin without a net, and it runs ``check_power_grid`` on
VDD and VSS.

Placement
---------

Placement is timed at the slow corner only (SS Liberty, LVT and RVT, with the
typical-only memory views), with the scan flops and the clock gate in place.
Setup is repaired to a margin of 50 ps, which global routing takes back.
It reads ``sva_flow.sdc``, which has the functional clocks and budgets but no
case analysis. With ``scan_en`` held at 0, ``repair_design`` leaves the scan
enable net unbuffered (``runs/skeleton_place.rst``). Left free, it gets its
buffer tree, and the shift and BIST collar paths are repaired along with the
functional ones. The stage runs timing-driven global placement,
``repair_design``, ``repair_timing -setup`` and detailed placement, then
``check_placement``. Signals may use M2 to M7 and clocks M4 to M7. Before the
tree, ``at_mean_arrival`` gives plain ``-clock`` budgets.

Clock tree
----------

``flow/cts.tcl`` builds the trees of ``clk`` and ``ring_clk`` and repairs
timing with the slow (SS) and fast (FF) Liberty loaded together, the memories'
typical view standing in both. Clock wire is priced at M5 (19 ohm/um)
instead of the platform's 51 ohm/um, and the tree uses ``BUFx12`` under a
``BUFx16f`` root. We keep the builder's own sink clustering. Clusters of 20
flops within 40 um gave 313 ps of skew on ``clk`` against 117 ps.

The builder puts the 29 clock gates on an H-tree of their own and the 625
ungated flops on another, builds a tree below each gate, and then pads the
trunk with chains of ``BUFx16f`` delay buffers up to its estimate of the
latest branch (CTS-0033, 38 buffers). After the builder, in this order, all
at the slow corner on placement estimates, and each step that measures
arrivals on legal positions: the stage legalizes every cell (``detailed_placement``)
after the tree and after each step below that adds or moves clock cells.
Until commit d1b1036 the cells were legalized only at the end of the stage,
which moved the transpose unit's two beat gates and their delay buffers 17
um and made their 128 flops 37 ps earlier than when the transposes' memory
leads were set on them (runs/clock_tree.rst, "Legal positions at the tree
stage").

1. Trunk padding. The builder's ``delaybuf_*`` chains are taken out.
   ``-no_insertion_delay`` would avoid them, but it made the gates leaves of
   the register tree, six levels down (runs/clock_tree.rst).
2. Large branches. The gate of every branch over 200 flops becomes
   ``ICGx4`` (``ICGx1`` took 60 ps into the branch's root buffer).
3. Leaf slew. Every leaf net with a flop clock pin over 45 ps of slew gets a
   ``BUFx4`` for each group of its flops that fits in a 16 um square, at the
   group's centre (``flow/clock_leaf.tcl``, which the ECO stage uses too).
   The first routed run read up to 225 ps at TT on collar flops strung along
   a memory's pin edge, against sign-off's 60 ps.
4. Late branches. A gated branch whose flops come more than 12 ps after the
   mean of the ungated flops has its gate fed from the nearest net of the
   ungated tree that is early enough by the branch's lateness, through a
   ``BUFx12`` placed at that net, which drives the wire to the gate.
5. Branch balance. The latest branch mean is the target. Every other branch
   gets ``BUFx2`` (RVT) delay buffers at its root: the gate's clock pin, or,
   for the ungated flops, the input of each leaf's driver (``leaf_delay_loads``:
   a leaf whose net also feeds other cells, or whose driver is not a buffer,
   keeps them at its flops), which also narrows their spread. Placed at the
   flops, the first buffer drove the leaf's wire (52 ps against the 30 ps
   step) and the ungated flops ended about 20 ps late (runs/clock_tree.rst).
   The first round inserts the whole estimated delay at 30 ps a buffer, the
   later rounds one buffer where a branch is still more than 15 ps early.
6. Memory taps. The 18 memory clock pins are taken off ``clk`` before the
   tree is built, so that the builder does not give them a tree of their
   own. Afterwards every memory gets a ``BUFx12`` placed at the nearest net
   of the ungated tree that arrives at least 100 ps before the memory's
   target, and that buffer drives the wire to the pin. The target is the
   mean clock arrival at the registers that launch the memory's inputs in
   the functional mode (the case analysis of ``constraints/sva_func.sdc``
   is set while their fan-in is traced), less 40 ps. A memory that still
   trails its target is moved, up to three times, to a tap earlier by the
   branch delay just measured. ``BUFx2`` delay buffers then go in front of
   the ``BUFx12``, at the tap: the estimated delay at 24 ps a buffer,
   rounded down, and then one a round while the memory is more than 12 ps
   ahead of its target. Each delay buffer drives one buffer input, the
   ``BUFx12`` drives the wire, and a ``BUFx6f`` at the end of the wire drives
   the pin's 25 fF (driven from the tap alone, the pins read up to 287 ps of
   slew at SS on global-route parasitics). Until commit
   70a67b1 the delay buffers stood at the pin, where the last one took 98
   to 142 ps at 194 ps of slew, and the leads moved by up to 40 ps between
   the tree stage and the routed database.
   The lead costs the memory inputs 40 ps of setup slack and gives their 50
   ps hold requirement that much.

The figures the tree is built to, and the limits that
``scripts/check_clock_tree.tcl`` holds the final layout to, are in the plan
(doc/plan.rst, "Clock tree").

After the tree the stage sets ``::clock_tree_built``, reads the SDCs again,
so that the port budgets count from the mean arrival, and propagates the
clocks. It then runs ``repair_design``, ``repair_timing -setup`` with a
margin of 40 ps (global routing took 36 to 75 ps of setup slack on the
routed runs) and ``repair_timing -hold`` with a margin of 10 ps, and
detailed placement. From this stage on, hold repair may use the kit's hold
delay cells ``HB1xp67`` to ``HB4xp67``, which the flow's ``*xp*`` don't-use
pattern bars before it.
``reports/7_cts_tree.rpt`` gives the latency of every group of flops and each
memory's lead, and ``reports/7_cts.rpt`` the slack at each corner.

Placement estimates misjudge the latency of whole branches: on the first
routed run the fabric output flops, behind one ICG, were 22 ps after the
fabric input flops by the estimate and 100 ps after them by extraction. The
ECO stage therefore checks the flops on port paths once more on extracted
parasitics, and moves a branch only where its flops lie more than 4% of the
period from the mean (sign-off allows 5%).

Routing
-------

``flow/global_route.tcl`` and ``flow/route.tcl`` route signals on M2 to M7
and clocks on M4 to M7. M1 is used for pin access only, as the platform
does, and M8 and M9 carry the supply mesh alone. Global routing runs with
the platform's layer adjustment of 0.25 and stops the stage on any overflow,
before detailed routing. The stage writes a timing report at that point, so
that congestion and slack can be judged there, with the worst setup paths
and each memory's clock lead on global-route parasitics. The leads are only
reported: delay buffers added there by hand left the timer's parasitics out
of step (EST-0104), and ``insert_buffer`` stopped in the legalizer. It then repairs design, setup
and hold once more on global-route parasitics, legalizes, routes the changed
nets again and writes ``8_global_route.odb`` with the guides.

Filler and decap cells (``FILLER``, ``FILLERxp5`` and ``DECAPx1`` to
``DECAPx10``) go in before detailed routing, so the router sees them. The
router runs with the flow's thread count and up to 64 iterations. Markers
left in ``reports/8_route_drc.rpt`` are reported and left to the ECO stage,
whose detailed route runs over the block again, and to sign-off's
``routing`` check. ``check_antennas`` is run, but the ASAP7 technology LEF
has no antenna rules, so it cannot find anything.

Parasitics are extracted with the platform's rules and written to a SPEF
that each timing corner reads (``extract_for_corners`` in
``flow/backend.tcl``). ``extract_parasitics`` alone, with two corners
defined, annotated no net at all: every wire read 0 fF, so the routed slack
of the first run (+71.3 ps setup, -59.5 ps hold at SS) was timed without
wires. Through the SPEF, the clock latency of every register at the slow
corner equals sign-off's to 0.1 ps on the first routed layout.

``flow/stream.py`` writes ``final.gds`` with KLayout. It loads the platform's
``asap7.lyt`` for the layer map, but names every LEF with its full path,
because the technology file names them relative to the DEF's folder and a DEF
read from elsewhere would lose its vias. The cells stay instances, and their
layout comes from the kit's GDS for each Vt. The memories have no layout and
stay empty, as black boxes. The script fails on any other empty cell.

ECO
---

``flow/eco.tcl`` reads ``8_route.odb`` and the parasitics that the route
stage extracted after writing it (``8_route.spef``; or the SPEF files named
by ``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST``). It must not extract again
itself: extraction drops the router's patches from the database, and on the
first try the router then met 2,069,615 markers in its first pass and
crashed. It removes the fill and starts an incremental global route, so that
every later edit is tracked. Then, in order:

1. Clock pin slew. Sign-off holds every clock pin to 60 ps at TT. A leaf
   whose flops read more than 55 ps at the slow corner first gets the
   narrowest larger master of its driver's family that brings every flop
   under 55 ps; a leaf that no size mends is split as in the tree stage
   (``flow/clock_leaf.tcl``). Until commit 1c4f8e8 every such leaf was
   split, and on run 10 the split put a ``BUFx4`` below the tree stage's
   ``BUFx2`` padding buffers, which made both ends of the register spread
   (runs/clock_tree.rst, "Leaf drivers and tree-level feeds in the ECO
   stage").
2. Port flops. The flops on port paths (those of the fabric ports,
   ``bist_done``, ``bist_fail`` and the ends of the scan chains) are
   balanced on their latency as the port budgets measure it
   (``/opt/signoff/sdc.tcl``: midway between early and late, slow corner).
   The branch (gate, or leaf buffer when ungated) of flops more than 4% of
   the period (35.6 ps) after the median is fed from an earlier net, and
   flops as far before the mean, or twice as far before the latest flop,
   get a ``BUFx2`` delay buffer at their clock pins, one for each leaf net a
   round, for up to eight rounds. Sign-off's limit is 5% of the period from
   the mean at every corner.
3. Memory clock leads. Global-route parasitics moved the tree stage's
   leads (24 to 49 ps on placement estimates) to -8 to +79 ps on the
   placement of commit af84fe9 (runs/clock_tree.rst). On the route's
   extraction, each lead is read at SS and at FF (the late rising arrival
   of each corner, as sign-off's budget script reads it). The step plans
   ``BUFx2`` delay buffers in front of the memory's ``BUFx12`` at the tap
   (added, or the tree stage's taken out again; 24 ps a buffer at SS, the
   measured share of it at FF) and the tree level that feeds the chain at
   the tap (its own net, or the net one or two tree buffers up, whose gain
   is the arrival at the input of the tree buffer beside the chain). Of
   the plans that leave 6 ps inside the own tree check's window of 15 to
   65 ps at both corners, it takes the one with the fewest edits (a delay
   buffer counts 1, a level 2), or else the deepest. Where that leaves
   less than 6 ps, it tries every pair of sizes of the buffer at the tap
   (``BUFx8`` to ``BUFx16f``) and the buffer at the pin (``BUFx3`` to
   ``BUFx12``), and keeps the pair that leaves the worse corner deepest
   inside. Sizes come last because a new size has the memory's long wire
   routed again: on run 10 one such wire moved from M6 and M7 to M4 and
   M5 and read 26 ps later (runs/clock_tree.rst, "Why the ECO route moved
   the line buffers' leads"). Until commit 7ca00b9 the step set the leads
   at SS alone, and until commit 1c4f8e8 it had no level to move to, so
   that a memory with no delay buffer could only be made earlier by sizes.
4. Memory clock pins. Where a memory's worst read setup slack (from its
   clock pin, SS) is under 45 ps and under its worst write slack, the buffer
   at its clock pin takes the size of its family that gives the largest of
   the smaller of the two slacks, with its reads' hold at FF above the hold
   margin.

Then the stage repairs in a loop of at most three passes
(runs/eco_loop.rst). Each pass:

1. repairs slew (``repair_design`` with a 25% slew margin: sign-off read
   slews up to 20% above the flow's on the first run), in the first pass
   once more on placement estimates, because the route stage's SPEF has no
   wires for the nets that the pass creates (EST-0027: a repeater ahead of
   ``scan_out[2]`` read 41 ps here and 347 ps in sign-off);
2. repairs setup to a margin of 10 ps (at 0 ps each full route gave back 3
   to 5 ps, so that a pass that met setup before its route missed it
   after), and hold to a margin of 10 ps, and puts a hold delay cell
   (``HB1xp67`` to ``HB4xp67``) at each of up to 20 ``D`` or ``SI`` pins that
   ``repair_timing`` leaves under the margin;
3. legalizes the new and resized cells with every other cell locked;
4. takes the wires off every signal net, closes the incremental global
   route, fills, and routes the whole block on the guides, as the route
   stage does;
5. writes its database, extracts it in a session of its own (extraction
   drops the router's patches from the database it runs on, and the next
   pass routes on this one) and times it at both corners.

The loop ends after the first pass that leaves no setup, hold, slew or
capacitance violation. Commit cf0e9fe also planned the memory leads again
at the start of each later pass and took a lead outside the window as a
reason for another pass; on run 12 that moved more leads out of the
window than it brought in, and OpenROAD stopped with signal 11 in the
third pass's incremental global route, so the change was taken out again
(runs/backend_run12.rst). An incremental detailed route, which kept the wires
of every net that no changed cell touches, closed one run (runs/eco_loop.rst)
but took as long as a full route, and on the clean-checkout run of commit
af84fe9 it stopped twice with DRT-1231 (a pin without an access point) on
unchanged flops (runs/backend_tree.rst), as an earlier version had
(runs/backend_signoff.rst, "ECO"). The code that retries it after taking
the stopped pin's net off (``route_tries``) is kept, set to no tries. The stage writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef`` (its last extraction, for the SRAM path
check), and ``reports/9_eco.rpt`` with one line a pass and a ``PASS`` or
``FAIL`` line. With violations left it exits non-zero, and make keeps its
last pass as ``final.*`` and goes on to the GDS and sign-off, which report
the misses. The router's own markers are left to sign-off's ``routing``
check.

When the stage stops before writing its result, ``flow/eco_keep.tcl``
writes the routed database as ``final.*`` with the route stage's
parasitics, so that the flow still reaches the GDS and sign-off, and
``reports/9_eco.rpt`` reads ``eco_applied 0`` with the reason. ``make
ECO=0`` takes that path at once.

Sign-off
--------

``make signoff`` signs off the flow on the RTL of the tree. It builds
everything up to ``final.gds`` from the committed files, builds the views,
runs ``signoff run signoff/sva.toml`` with 8 jobs into
``build/signoff/full`` (with ``RECORD=1`` it passes ``--record``), and beside
it the project's own checks on the routed block (``own-final``): the
floorplan, pin order and chain check on ``final.odb``, the negative cases of
the pin and chain checks, the scan shift simulation through all 16 chains of
``final.v``, the four-state reset simulation of ``final.v``, the SLVT share,
the SRAM path slack at the slow corner on ``final.spef``, the clock-path slew
check and the clock tree check. Every part runs, and the target fails if any
of them failed. ``make release`` runs sign-off's release bars on the same
layout. The ECO targets of ``mk/base.mk`` and ``mk/eco.mk`` are not part of
the build and run at commit 270ef78 (doc/plan.rst, "Release 1.2").

Constraints
-----------

There is one SDC per mode, and ``sva_flow.sdc`` for the flow itself.
``sva_common.sdc`` holds the clocks, uncertainty, derates and port loads.
``sva_budgets.sdc`` holds the functional port budgets.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk (ps)
     - ring_clk (ps)
     - Case analysis
   * - func
     - 889
     - 10,000
     - test_mode 0, scan_en 0
   * - mbist
     - 889
     - 10,000
     - test_mode 0, scan_en 0
   * - shift
     - 10,000
     - 10,000
     - test_mode 1, scan_en 1
   * - capture
     - 10,000
     - 10,000
     - test_mode 1, scan_en 0

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
   * - ``in_*``, ``out_*``
     - clk
     - 355
     - 400
   * - ``ring_*``
     - ring_clk
     - 5,000
     - 5,000
   * - ``rst_n``, test, scan and BIST pins
     - clk
     - half the period
     - half the period
   * - every port in shift and capture mode
     - clk or ring_clk
     - 5,000
     - 5,000

Every minimum delay is 0. Uncertainty is 27 ps for setup and 8 ps for hold.
Cells and nets are derated by 5% early and late, and the two memories by 10%
because they have a typical view only. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every port carries 4 fF.

The BIST select register (``u_bist.select_q``) is held by no mode. It changes
at speed, at an accepted start and at ``bist_done``, so func and mbist time
its own paths and both collar paths of every memory at 889 ps, and the two
modes read the same constraints.

From the clock tree on, the flow also reads ``sva_scan.sdc``, which holds what
the stitched chains need. ``scan_in`` reaches only SI pins, so it is bounded to
the 5 ns of shift mode like ``scan_en``. The lockup latch passes the last
``ring_clk`` flop of chain 6 to a ``clk`` flop. That path carries shift data
only, and ``sva_shift.sdc`` times it with both clocks at 10 ns and with hold.
In the flow, where the two clocks are unrelated, it is bounded to 5 ns and
not checked for hold. Sign-off times the SI pins in func and mbist too, with
``scan_en`` held at 0, so those two modes read ``sva_scan.sdc`` after their
own SDC (``signoff/sva.toml``). Capture, like shift, reads its own file alone,
because there every port already has 5 ns of input delay and the bound on
``scan_in`` would leave no time. The lockup latch exists only once the chains
are stitched, so its two lines stand under a test for the cell and are left
out on a placed database (``make early``). The budgets of ``scan_out`` stand in ``sva_budgets.sdc`` and
``sva_shift.sdc`` already.

The flow SDC has no case analysis. ``scan_en`` and ``test_mode`` only change
in shift mode, where the clocks run at 10 ns and these pins have 5 ns, so the
flow SDC bounds their fan-out with ``set_max_delay 5000`` rather than half of
the functional period. Repair therefore sees the shift and capture
paths as well as the functional ones: with ``test_mode`` free, both inputs of
each collar's read data mux and the bypass registers behind their clock gates
are timed. ``make capture-report`` shows it on the routed database.

The crossings between ``ring_clk`` and ``clk`` (level handshakes through
``sva_sync``, buses held stable under a four-phase handshake) carry
``set_max_delay -ignore_clock_latency`` in ``sva_common.sdc``, and in func
and mbist, where the clocks are asynchronous, ``set_false_path -hold``. In
shift and capture the tester drives both clocks in phase, so those mode SDCs
and the flow SDC keep the hold check, and hold repair meets it on the
configuration bus and the synchronizers' first stages (``ring_clk`` is
launched earlier in its shallower tree than ``clk`` captures). Each exception
runs from a source register to the D pins of its own destination register in
the other clock, one pair at a time. The
SI pins stay out, because a chain can step from a crossing source into a
destination register of the same clock (on run 14's chains, from
``u_ring.count_bus_q[24]`` into ``u_ring.u_sync_status_ack.first_q``), and
that hop must keep its setup and hold checks.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make check-place``
     - ``scripts/check_floorplan.tcl`` on the placed design: utilization at the
       floorplan within 54% +- 1 point, macro halos, rows outside the keep-outs,
       macro order, orientation and 9 um +- 0.5 channels, pin edges, south order
       and pitch, every flop a scan flop, SLVT share, chain balance once
       stitched, routing layers
   * - ``make check-place-negative``
     - the same check on a DEF with ``in_data[3]`` and ``in_data[4]`` swapped,
       which must fail at south pin 7
   * - ``make check-sdc``
     - each mode SDC and the flow SDC on the placed design: no name that
       matches nothing and a clean ``check_setup``
   * - ``make check-sdc-negative``
     - the functional SDC with ``test_mode`` misspelt, and again with the
       fabric outputs left without a budget, each of which must fail
   * - ``make check-stitch``
     - ``scripts/check_floorplan.tcl`` on the stitched design, where the chain
       walk runs from each ``scan_in`` through buffers and the lockup latch
   * - ``make check-stitch-negative``
     - the same check with chain 0 cut at position 400
       (``scripts/break_chain.tcl``), which must fail on the count of flops
       on the chains
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make capture-report``
     - ``scripts/report_capture.tcl`` on the final database and its
       extraction, at SS and FF: every capture hold endpoint under 30 ps with
       its hold slack under the flow SDC, the worst capture paths, and every
       scan hop into a crossing destination in shift, capture and the flow
       SDC. It fails where the flow SDC leaves a capture hold endpoint
       untimed, where a hop into a crossing destination has no check or a
       check that starts elsewhere than at its chain driver, and on
       a register with no clock edge that no held clock gate explains
   * - ``make capture-report-negative``
     - the same report with a hold exception into the whole cell of each
       synchronizer's first stage, SI included, added to a copy of the
       constraints, which must fail on the scan hops into those first stages
       in shift
   * - ``make signoff``
     - ``signoff run signoff/sva.toml`` on the final database and GDS of the
       flow, then ``own-final``, the project's own checks on the routed block
       (see "Sign-off" above)

Every OpenROAD stage also fails if its log has an STA warning that a name was
not found.

OpenSTA gives no clock edge to a register behind an ICG that case analysis
holds. In shift mode SE is at 1, and sign-off still times those registers. In
capture ``test_mode`` holds the collar bypass gates open in the same way. In
func and mbist the collar bypass gates have ENA and SE at 0, so their
registers are stopped on purpose. ``scripts/check_sdc.tcl`` counts the
endpoints that are untimed only for either reason and prints them as notes.
Any other unconstrained endpoint fails.
