Clamp count ECO on the release 1.1 base
========================================

The first ECO of release 1.2 from this tree, in ``build/`` of the working
checkout at 12 threads: ``make base`` and ``make base-check`` for the base,
then ``make eco-run`` with the patch and route steps of commit e8cb76d and
the repair step of commit dc51151. It is not the release run (no clean
clone, and the base's stages ran in two sessions, the flow's ECO stage and
the views in the second).

Base
----

``make base`` cloned commit 06e6b82 into ``build/base/src`` and ran its
``make gds THREADS=12`` and ``make views-build``. The stages through
routing ran from 05:39 to 07:05 (86 min), and the flow's ECO stage and the
stream took 5,066 s in the second session, the views 628 s. ``make
base-check`` passed: the four committed views of 06e6b82 rebuilt unchanged
(``ok views/sva.lef`` and the three Liberty files), and every line of
``eco/base_figures.txt`` equal, including the digests of ``final.def``,
``final.v`` and ``scan_chains.txt``. ``make base-check-negative`` failed as
it must on one changed hold buffer count. Two copies of the base's ECO stage
ran side by side for 24 minutes in this session, because a dry run of the
patch named this build's base folder and started its rule; the second was
stopped, and its log, which both wrote, was taken again from the make
output.

Patch
-----

The patch synthesizes to 1,617 cells: 298 flops, 159 buffers from ABC's
fanout repair, 98 inverters and 1,062 other gates (207 AO21, 136 OAI21, 115
NOR2, 85 OR2, 79 NAND2, 75 OA21, 74 OA211 and smaller groups). The patch
step took 946 s beside a CI run.

.. code-block:: text

   cells_patch 1620
   flops_added 298
   ring_flops_added 68
   edits 8
   leaf_nets 88
   legalization_move_um 26.8
   chain_lengths 789 786 787 786 813 785 854 785 796 831 838 824 813 806 786 785
   cells_repair 153
   cells_added 1773
   base_fill_restored 121737 of 124199
   nets_touched 2211
   nets_unwired 438

The three cells beyond the synthesis are the inverters at the clamp
decisions that carry the inverse of the flag. The 153 repair cells are hold
delay cells on the patch's own endpoints. The chains stay within 10%
(785 to 854). Fill comes back under its own names wherever no new cell took
its sites, so 2,462 base fill cells are gone and 1,042 new ones fill the
gaps.

Route
-----

.. code-block:: text

   route_minutes 42.4 29.0 26.3 25.6
   route_markers 4 4 4 4

The first try ran five iterations (8,075, 2,402, 2,076, 472, 39 and 4
markers). The earlier scratch ECO, which put fill back with new names and
shapes, stopped at 2,162 markers in the same place, most of them base wires
against new decap. The four that are left did not move in three more tries:

- a short on M2 between the base net ``_001557_`` and the new flop
  ``u_ring.clamps_q[25]``,
- two spacing markers on M2 and M4 between new nets (``eco__1471_``,
  ``eco__1486_``) and the left edge of transpose macro 0, beside which the
  ring side of the patch is packed (runs/eco_patch.png),
- one spacing marker on M3 between the scan enable net ``net1394`` and VSS.

Each try unwired the same 276 nets and ended with the same markers, so the
last three tries (81 minutes) gained nothing. The repair step now opens a
marker's neighbourhood instead (doc/plan.rst, "Release 1.2"). The route
step took 7,541 s in all, against the plan's two hours for base to routed
ECO.

Timing on the route step's extraction:

.. code-block:: text

   setup_slow_wns_ps -169.2
   setup_slow_tns_ps -2208.3
   hold_slow_wns_ps -18.0
   hold_fast_wns_ps -5.2
   max_slew_violations 13

The worst setup paths end at ``u_azimuth.u_clamp_count.running_q``. The
running count uses the project's prefix adder, but with a two-bit addend
ABC folds it back into OR chains (OR4, AO211, OR5, BUF, OR5, OR5 from
``first_q``), and ``first_q`` itself takes 153 ps to drive its 21 loads. On
placement estimates the patch step saw +16.7 ps.

Repair
------

The repair step (``eco/repair.tcl``) started from the route step's
database with 16 violated groups and the four markers. Its first pass:

- slew: 3 cells resized and 1 buffer added,
- setup: 60 patch cells resized (36 larger, 24 to LVT), leaving
  ``u_azimuth.u_clamp_count.running_q[20]`` at -24.0 ps on the resizer's
  estimate; 11 base cells that the resizer widened were given their masters
  back, since legalization would have moved them,
- hold: 7 delay cells on base scan inputs whose chain hops had moved by a
  few ps with the rerouted clock leaves (from -18.0 ps at
  ``u_bist.g_transpose[3].u_collar.command_we_q`` SI to -0.1 ps),
- markers: ``u_ring.clamps_q[25]`` moved one row up, and 386 signal nets
  with wires within 1 um of a marker lost their wires (510 nets in all).

Its probe route ended with one marker, again a new net (``eco__1486_``)
against the right edge of transpose macro 0: the net runs from a cell in
the channel right of the macro to one below it. The full try that followed
kept that marker through 13 iterations. The pass took 58.2 min (routes of
28.7 and 27.1 min) and left, on its own extraction (``5_repair.odb``):

.. code-block:: text

   setup at SS  -64.2 ps, 43 endpoints, worst u_azimuth.u_clamp_count.running_q[20]
   hold         no endpoint under 2 ps (the second pass found none to mend)
   slew         1 violation
   markers      1

The second pass sized the count's cells to +5.2 ps on the resizer's
estimate and was routing again when the session ended, so the step wrote
no final database. A marker whose cells are new should move those cells,
not only the ones that it names, and the running count needs a structure
that ABC cannot fold (next steps below).

Sign-off of the routed ECO
--------------------------

With no final database, sign-off ran on the route step's database and a GDS
streamed from it (``signoff run`` on a copy of ``signoff/sva_eco.toml``
whose files point there, with the function level, ``rebuilt``, ``record``
and ``faults`` left out).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the route step's database
   * - size, structure, placement, grid, lvs, macros, parasitics, corners
     - pass
   * - frozen
     - pass: placement, pins, pin order, outline and clock tree kept, the
       298 new flops the only clock tree changes
   * - equiv, rtl
     - pass against the synthesis of RTL 1.2 and RTL 1.2 (``rtl``: 30 of
       40,716 points rest on random cycles)
   * - crossings
     - pass, with the count bus declared beside the status bus
   * - power, ir
     - pass (estimates, as for release 1.1)
   * - slack
     - FAIL: setup -169.2 ps at SS in func and mbist (35 endpoints, all on
       the running counts); hold -18.0 ps at SS, -10.3 ps at TT and -5.2 ps
       at FF on seven base scan hops between collar registers, in every mode
   * - electrical
     - FAIL: 13 pins over 320 ps of slew at SS (worst ``eco__2863_/A``,
       393 ps), and ``ring_in_frame`` and ``ring_in_valid`` reach the
       patch's gates with no buffer between, because the patch taps the port
       nets instead of the nets behind their input buffers
   * - routing, antenna, drc, clocks, sdc, constrained, exceptions, levels,
       goals, gatesim
     - not finished when the session ended

The slack and slew misses are those the flow's extraction showed, and the
repair step's first pass brought setup to -64.2 ps and hold above 2 ps on
its own extraction. The port tap is a fault of ``eco/taps.tcl`` to mend.

Not run or unchecked
--------------------

- No final ECO database exists, so ``make signoff`` (views, sign-off of
  ``build/eco/final.*`` and the own checks on it) has not run. The scan
  flush through all 16 chains, the four-state reset simulation, the SLVT
  share, the SRAM path slack, the clock-path slew and the clock tree check,
  whose two FF leads must stay at 12.9 and 11.4 ps or better, are still to
  be run on the ECO'd layout.
- The views of the ECO'd layout were not built, and ``rebuilt`` was left
  out.
- The stage times of the base are from two sessions (see Base).

Second ECO (in progress)
------------------------

The next steps that the first ECO named went into commits c945244 to
87a1865, and the ECO ran again on the same base (``build/base``, equal to
release 1.1), from a clone of the working tree at each commit into
``build/eco`` at 12 threads:

- RTL (c945244): the running count became an increment by 0, 1 or 2 whose
  run of ones comes from the register through a written-out prefix network,
  with ``first_q`` selecting last (doc/plan.rst, "Release 1.2"). A Yosys
  ``equiv_induct`` proof against the former module found the two equal
  (run once, not kept as a test), and sign-off's function level passed on
  it (lock, design, bench 16 of 16, coverage, mutants; mutants 277 s). The
  patch now synthesizes to 1,553 cells, 298 of them flops, for 1,617.
- Port taps (d32ec68, a20f650): ``ring_in_valid`` and ``ring_in_frame``
  are read where the base's logic reads them. Each has one cell in line:
  ``ring_in_frame`` meets the hold delay cell ``hold10867`` first, which
  stopped the first version of the tap (it wanted a buffer), and the
  second version, which also served the clock branches, stopped on the
  clock port ``clk``; the clock branches now read the port's own net.
- Route step: a full try that ends on the markers of the try before ends
  the step, and the repair step opens them.
- Macro keep-out (eco/keepout.tcl). A keep-out of 5 um on all four sides of
  every macro came first. The patch step (633 s) placed the patch 33.5 um
  at most from its start, left setup at +16.7 ps on placement estimates,
  added 169 hold cells and touched 2,176 nets. Its first detailed route
  try stopped after two iterations (8,158 and 2,600 violations) with
  DRT-1231 on the SE pin of the base flop
  ``u_azimuth.u_wmax_delay.stage_q[50]``, which no new cell stands beside;
  79 nets around it lost their wires, and the second try ran 60 iterations
  from 10,815 violations to 2,477, unchanged from the fifth iteration on,
  2,064 of them between x = 120 and 180 um and y = 50 and 100 um, in the
  logic below and left of transpose macro 0, into which the keep-out had pushed the cells that the first ECO
  had put beside transpose macro 0 (1,209 shorts, 669 end-of-line
  keep-outs and 414 spacing markers, 2,008 of them on M2). The run was
  stopped there, after about 55 minutes of routing.
- The keep-out now covers only the pin edge of each macro, 5 um into its
  channel and 5 um above and below the macro (fd297e8). With it the patch
  step placed the patch, added 158 hold cells (hold at SS -20.2 ps and at
  FF -19.8 ps before them, setup +16.7 ps), and then stopped with DPL-0036:
  two hold cells at base endpoints in a pin channel found no site. Hold
  cells are now legalized without the keep-out (87a1865), and the patch
  and route steps were started again at that commit.
- At 87a1865 the patch step took 586 s: 1,553 cells and 3 inverters, 298
  flops on 84 leaf nets, chains of 785 to 854 flops, hold at SS +5.8 ps and
  at FF +0.4 ps after its hold cells, setup +16.7 ps on placement
  estimates, 121,819 of 124,199 base fill cells back in place, 2,134 nets
  touched and 420 of them unwired. The first detailed route try ended its
  first two iterations at 6,918 and 2,049 violations (the first ECO: 8,075
  and 2,402; the four-sided keep-out: 8,158 and 2,600), and then stopped
  again with DRT-1231 on the SE pin of
  ``u_azimuth.u_wmax_delay.stage_q[50]``. 79 nets around it lost their
  wires and the second try was running when the session's work was
  landed; its result is not known. The same stop on the same pin in both
  runs with the new taps points at the scan enable net that the new flops
  join, whose rerouted wire reaches a pin that the router found no access
  to; in the four-sided run the second try did not stop there again.

No route of the second ECO finished, so the first ECO's figures above
(and in ``signoff/pending``) are still the last measured ones: the new
running count's setup after routing, the router markers with the pin-edge
keep-out, and everything after them are open.

Next steps
----------

- Finish the second ECO: route, repair, ``make signoff`` on
  ``build/eco/final.*``, the own checks, and the views of the ECO'd layout
  (the Liberty files change, the LEF must not).
- DRT-1231 on ``u_azimuth.u_wmax_delay.stage_q[50]/SE``: find which new
  flop joined that scan enable net and hang it on another, or run the
  router's pin access on that instance before the first try, so that the
  first try is not spent.
- If the pin-edge keep-out again moves the congestion below the macros,
  place the patch with a density limit instead of the nearest free site.
- Budget: the patch alone is 1,553 cells against a budget of 1,028 for the
  patch and its hold cells (``signoff/pending``).
- The release run (part 6 of the release) needs about five and a half
  hours end to end on this machine (base 2 h 30 min with its own ECO stage,
  patch 11 min, route and repair 1 to 2 h, views and sign-off 40 min), so
  it must start at the beginning of a session.
