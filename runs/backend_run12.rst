Run 12: the ECO stage of commit cf0e9fe on run 10's routed block (stopped)
==========================================================================

A fresh clone of commit cf0e9fe, given a copy of run 10's build through the
route stage (its stamps, taken from the content of each stage's inputs,
matched, so make kept those stages), ran ``make gds THREADS=12`` from 14:55
UTC. Commit cf0e9fe adds to 1c4f8e8's ECO stage one
step: from the second pass on, each memory lead that stands less than 3 ps
inside the own tree check's window at either corner is planned again on
the extraction of the pass before (delay buffers and tree level, no
sizes), and a lead outside the window calls for another pass.

Result: no final layout. The third pass stopped with signal 11 in
OpenROAD; the stage kept the routed database as ``final.*``
(``reports/9_eco.rpt``: ``eco_applied 0``), and the GDS was streamed from
it. Sign-off was not run on it. The change was taken out of
``flow/eco.tcl`` again, which is 1c4f8e8's (run 11).

.. list-table::
   :header-rows: 1

   * - Pass (12 threads)
     - Figures
   * - before the first route
     - as run 11: 22 leaves with larger drivers, 1 split; 2 port branches
       fed earlier; 14 delay buffers added, 2 removed, 12 memories fed
       from higher nets, 2 with other sizes
   * - 1
     - 387 hold buffers; full route 32.8 min; 1 violation left; 3 leads
       outside the window: line buffer 5 (40.5 ps at SS, 13.0 ps at FF),
       line buffer 7 (41.5, 14.7), transpose 7 (39.1, 11.2)
   * - 2
     - leads planned again: line buffer 2 (44.5 and 16.3 ps; two delay
       buffers and one level up, 41.7 and 21.5 ps planned), transpose 6
       (46.3 and 15.2 ps; no plan better than none), transpose 7 (one delay
       buffer removed, 63.1 and 23.3 ps planned). Line buffers 5 and 7,
       outside the window, were not planned: line buffer 2's edit had
       changed their feed net, which the timer then read without its
       parasitics, and their leads read inside. 97 hold buffers; full route
       28.7 min; no violation left; 5 leads outside: line buffer 2 (26.3,
       10.5), 5 (39.2, 12.2), 7 (41.1, 14.7), transpose 2 (29.4, 13.0),
       transpose 6 (44.1, 12.9)
   * - 3
     - no violation before repair; leads planned again for line buffers 0,
       2 and 5 and transposes 0, 2, 5 and 6 (three delay buffers removed,
       one of them added in pass 2); 39 hold buffers; OpenROAD received
       signal 11 in ``global_route -end_incremental``, right after the
       stage had listed the 254 changed nets

What it shows (runs/clock_tree.rst, "What the lead plans missed on runs 11
and 12"):

- A plan made on the pass before's extraction moved line buffer 2 by 15 ps
  at SS less than planned; the plans count a delay buffer at the tree
  stage's 24 ps, where the buffers at the taps take 28.5 ps on the mean,
  and a level's gain without the load the moved taps add to the upper
  net. The second pass ended with more leads outside the window (5) than
  the first (3).
- Reading the leads one memory after another, each after the edits for
  the one before, skips memories whose feed net an earlier edit changed.
- The crash came on an incremental global route after delay buffers, one
  of them made by the pass before, had been taken out. The first pass of
  runs 10 and 11 took out tree-stage delay buffers inside the same kind of
  incremental route without a stop. The crash was not reduced to a smaller
  case; no row in ``signoff/pending`` is about the tool, since the stage's
  own edit pattern may be the cause.
