ECO loop on the routed database
===============================

The ECO stage (``flow/eco.tcl``) now repairs and routes in a bounded loop.
Each pass repairs on extracted parasitics, legalizes the new and resized
cells with every other cell locked, routes only the nets that changed,
extracts the routed database and times it at both corners with the flow
SDC and the scan SDC. The loop stops after the first pass that leaves no
setup, hold, slew or capacitance violation, and after three passes at most.
If violations remain, ``reports/9_eco.rpt`` ends with a ``FAIL`` line and
the stage exits non-zero after writing its last pass as ``final.*``. Make
then keeps that pass, says so, and goes on to the GDS and sign-off, which
report the misses. Only a stage that stops before writing its result falls
back to ``flow/eco_keep.tcl``, which now moves the stage's report to
``reports/9_eco_not_applied.rpt`` and repeats any ``FAIL`` line of it in
the new ``reports/9_eco.rpt``. The clock leaf split, the port flop balance and the
memory clock sizing run once, ahead of the first pass, as before.

We ran the stage on a copy of ``8_route.odb`` and ``8_route.spef`` made by
the flow of commit b97aa8f, in a build folder of its own, with the
Makefile's variables and 4 threads::

    FLOW_BUILD=<own folder> THREADS=4 openroad -no_init -exit -threads 4 flow/eco.tcl

The stage was not run through make, and sign-off was not run on its result.

DRT-1231
--------

The earlier incremental version kept the wires of unchanged nets and
stopped in the router. These are the tool's lines from its last try
(``logs/9_eco.log`` of the main build, try 3 of runs/backend_signoff.rst,
"ECO", with 1,104 hold buffers and 2,488 nets to route)::

    [INFO DRT-0199]   Number of violations = 8043.
    [INFO DRT-0199]   Number of violations = 1106.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 1106 violations.
    [ERROR DRT-1231] Pin u_range.g_lane\[1\].u_lane.g_digit\[4\].remainder_sum_q\[1\]$_DFF_P_/D does not have access point

In an incremental run the router computes pin access only for the cells
that changed (4,584 pins and 334 instance patterns in pass 1 below) and
takes the rest from the database. We read the stop as a worker that tears
up an unchanged net around a marker, from the second optimization
iteration on, and then finds no access point at its pin. The routed database used here, which runs/backend_eco.rst gives
as the one of that run, holds a preferred access point for every one of
its 247,654 signal pins, the two pins that stopped the router included
(``D`` of ``remainder_sum_q[1]`` and ``SE`` of
``u_range.g_lane[1].u_lane.u_sample_delay.stage_q[452]``, an ``SDFHx1``
each; runs/backend_signoff.rst names the second under ``u_azimuth``, where
this database has no such flop). The access points
were therefore present on input and were missing in the ECO session. What
took them away (a new neighbour, the new fill or a legalization shift) was
not found: the database of the stopped run was not kept, and neither pass
of the new stage stopped. Its ``final.odb`` again has a preferred access
point on every signal pin (250,274).

What the stage does now:

- A cell counts as changed when it is new, removed, moved or resized, or
  when any of its pins changed net. Every signal net of such a cell loses
  its wires, and all other wires stay. This is wider than the old rule:
  pass 1 found 916 cells whose pins changed net without the cell moving,
  and 3,719 nets, against the 1,851 nets of the old rule on the
  same edits. Their clock and scan enable nets are routed again too.
- If the router still stops with DRT-1231, the stage reads the pin from
  the tool's line, prints the cell and its neighbours against the routed
  database, takes the wires off that pin's net and routes again, up to
  three tries. After that it routes the whole block as before. Only the
  parsing was checked, on a DRT-1231 raised by hand in a probe session.

Hold delay cells
----------------

Hold endpoints that ``repair_timing`` leaves under the 10 ps margin get an
``HB1xp67`` to ``HB4xp67`` cell (RVT) at their ``D`` or ``SI`` pin, through
``insert_buffer -load_pins`` with ``-buffer_name`` and ``-net_name``. The
smallest cell that meets the margin and keeps setup at the pin is kept. The
HB cells are taken off the dont-use list only for that step. In a probe
session on this database (placement estimates), such a cell on
``u_bist.g_transpose[1].u_collar.bypass_q[82]/SI`` gave hold slacks of
-1.0, 7.5, 17.3 and 27.0 ps with HB1 to HB4, from -12.8 ps. In the run
below ``repair_timing`` met the margin by itself in both passes, so no HB
cell was placed.

Extraction
----------

Extraction drops the router's patches from the database it runs on, and
the next pass routes on that database. Each pass therefore writes its
database and extracts it in a session of its own, with the rules of
``extract_for_corners``, and the stage reads the SPEF at both corners.

Results
-------

Slack is in ps from the stage's own timing (``reports/9_eco_before.rpt``,
``9_eco_pass1.rpt`` and ``9_eco.rpt``). Earlier stage means run 2 of
runs/backend_eco.rst (full route at 8 threads), from its record.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS (TNS)
     - Hold SS (TNS)
     - Hold FF (TNS)
     - Slew, cap
     - Cells added
     - Route
     - Router peak
   * - routed, input
     - -19.4 (-22.8)
     - -14.0 (-26.0)
     - -16.1 (-87.8)
     - 4, 0
     - \-
     - \-
     - \-
   * - earlier stage
     - 9.1
     - 11.2
     - -1.8 (-3.4)
     - 0, 0
     - 620 hold buffers
     - 40 min
     - 32 GB
   * - pass 1
     - 8.8 (0)
     - 12.6 (0)
     - -3.9 (-17.3)
     - 0, 0
     - 653
     - 66.2 min
     - 30.2 GB
   * - pass 2
     - 8.5 (0)
     - 13.0 (0)
     - 4.6 (0)
     - 0, 0
     - 192
     - 57.9 min
     - 31.4 GB

Setup at FF was 134.3 and 134.2 ps after the two passes. The stage wrote
``PASS no setup, hold, slew or capacitance violation after 2 passes`` with
0 router markers, and the port flops ran 418.3 to 458.5 ps around a mean of
431.8. Pass 1 repaired as run 2 did (13 slew violations in the second
``repair_design``, 729 hold endpoints, 620 hold buffers, the same memory
clock sizes). Pass 2 found 281 endpoints under the hold margin on its own
extraction and inserted 191 hold buffers, plus one slew buffer. The route
of pass 1 took 6.0 minutes of pin access and 59.8 of detailed routing, its
markers falling 7,213, 805, 559, 1 and 0. Pass 2 fell 3,708, 223, 104 and 0.
The whole stage took 2 hours 11 minutes, and the process peaked at 32.2 GB
resident (GNU time).

Cells added counts the buffers in the log. A comparison of ``final.odb``
with the routed database finds 1,310 new cells outside the fill, 1,276 of
them named ``hold*``, against the 811 hold buffers that ``repair_timing``
reported. The difference was not explained.

Open
----

- The incremental route was not faster here. Its first two optimization
  iterations took about 24 minutes each at 4 threads, as long as with the
  whole block to route, and it needed the memory of a full route.
- Threads: only 4 were run. The repair of pass 1 matched run 2 at 8
  threads in every count, but the routes were not compared, and the
  stage was run once, so its repeatability at a fixed thread count was
  not checked.
- The cause of DRT-1231 was not found, and the retry path has not met a
  real stop.
- The new rule routes again every net of a cell whose pins changed net,
  which takes in clock leaf and scan enable nets. Routing only the changed
  pins' nets was not tried.
- A third pass, the full-route fallback, the HB step and the stage's own
  ``FAIL`` exit did not run. ``flow/eco_keep.tcl`` was run once in a
  scratch folder on a hand-written report with a ``FAIL`` line, and
  repeated that line as intended.
- Sign-off was not run on this result.
