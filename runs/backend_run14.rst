Run 14: the repaired RTL and constraints laid out from synthesis
================================================================

Commit a35e258 was cloned afresh into a folder outside the working tree,
with the locked files beside it, and ``make gds THREADS=12`` ran there from
synthesis to the GDS without interruption on 2026-12-29 (08:09 to 11:14
UTC, 3 h 5 min). The commits after a35e258 that the clone was brought to
before sign-off (up to a37d61c) change the bench, documents and the
committed views, and no input of a flow stage; make rebuilt nothing. In
the clone: ``make views-build`` (9 minutes; the LEF equal to the committed
one, the three Liberty files new), the LEF and Liberty committed to
``views/`` (a37d61c), and then ``make signoff RECORD=1 THREADS=12`` at
a37d61c (15:31 to 16:15 UTC). ``runs/signoff.csv``, ``runs/paths.rst`` and
``runs/routed.png`` come from that run (commit 8dc34dd).

What the layout holds
---------------------

The RTL as it stands after these repairs, with the clamp count registers
(0x15 to 0x1A) built in from synthesis, so no ECO patch is part of this
layout (the clamp-count ECO on the release 1.1 layout runs at commit
270ef78, README "Using it"):

- ``in_ready``, ``out_valid``, ``bist_done``, ``bist_fail`` and
  ``ring_out_valid`` masked by their domain's synchronized reset, and the
  framer's push taken from the masked ``in_ready`` (be0e9db).
- COMMIT.COPYING counted from the accepted commit or BIST start until the
  copy's acknowledge falls, and a commit held while a transfer waits for
  its load (be0e9db).
- The crossing hold exceptions apply in ``func`` and ``mbist`` only
  (``crossings_asynchronous`` in ``constraints/sva_common.sdc``). In
  ``shift``, ``capture`` and the flow's own SDC the 63 ``ring_clk`` to
  ``clk`` crossing endpoints (the 60 bits of ``u_ring.held_config_q`` and the
  first stages of three synchronizers) and the ``clk`` to ``ring_clk`` ones
  are ordinary same-edge paths, so hold repair sees them.
- No case analysis on ``u_bist.select_q`` in ``func`` and ``mbist``: its
  paths are timed at 889 ps in both modes and in the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (12 threads)
     - Finished (UTC)
     - Figures (the flow's own timing; SS unless named)
   * - synthesis
     - 08:12
     - 62,675 cells, 26,717 um2 (Yosys)
   * - floorplan, scan, power grid
     - 08:14
     - utilization at the floorplan 54.49%
   * - placement
     - 08:26
     - setup +44.6 ps (placement estimates)
   * - scan stitch
     - 08:27
     - 16 chains of 804 flops
   * - clock tree
     - 08:37
     - 2,647 hold buffers; setup +6.0 ps, hold +13.4 ps at SS and +4.6 ps
       at FF
   * - global route
     - 08:44
     - no overflow; 387 hold buffers; after repair setup -19.4 ps, hold -1.3
       ps at SS and -4.2 ps at FF, 21 slew violations
   * - detailed route and extraction
     - 09:53
     - 0 router markers; setup +11.5 ps, hold -4.4 ps at SS and -9.6 ps at
       FF, 21 slew violations
   * - ECO, pass 1
     - 11:14
     - 324 hold buffers, 38 buffers on 33 slew violations, clock leaf
       drivers resized, 2,060 nets changed; the incremental route gave up
       and all 68,924 nets were routed again (67.2 min); setup +12.2 ps, hold
       +7.5 ps at SS and +0.7 ps at FF, no slew or capacitance violation:
       PASS after one pass
   * - GDS
     - 11:14
     - ``final.gds``

The worst setup path at global route, -19.4 ps, ran from
``u_bist.select_q`` into the collar bypass registers, which the flow's SDC
times at 889 ps now that no mode holds the register; the detailed route's
extraction met it.

Sign-off
--------

``make signoff RECORD=1 THREADS=12`` at a37d61c: SIGNOFF PASS, 29 checks
passing, ``lock`` and ``rebuilt`` among them; not applicable: frozen,
antenna, levels, faults, record (19 figures written to
``runs/signoff.csv``). ``exceptions`` counts 19 exceptions, each with a
reason, and 926 excepted endpoints (run 13: 888); ``constrained`` passes
with 103,368 timed endpoints. ``make signoff`` exited with an error,
because the own clock tree check failed at SS (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func / mbist / shift / capture
     - +12.2 / +12.2 / +305.6 / +305.6 ps
     - +159.3 / +159.3 / +506.5 / +506.5 ps
     - +212.3 / +212.3 / +614.7 / +614.7 ps
   * - hold slack, every mode
     - +7.5 ps
     - +7.1 ps
     - +3.2 ps
   * - clock arrival at the reference register of ``clk`` / ``ring_clk``
       (func)
     - 338.2 / 125.0 ps
     - 247.3 / 92.5 ps
     - 197.1 / 74.7 ps

The worst setup path in func and mbist runs from
``u_framer.range_b[32]`` into ``u_range.g_lane[1].u_lane.s_sum_q[16]``;
in shift and capture it is the 889 ps bound on the crossing from
``u_ring.status_ack_q`` into ``u_ring.u_sync_status_ack.first_q``. The worst
hold path is ``u_azimuth.g_lane[1].u_lane.y_q[7]`` into
``u_transpose.even_beat_q[39]`` at FF (``runs/paths.rst``). Other
sign-off figures: port flops within 38.9 ps of the mean clock latency at
worst (limit 5% of the period, 44.45 ps), clock pin slew 47.8 ps at TT
(limit 60), clock skew 99.6 ps as sign-off reports it, 62,657 cells
synthesized, 70,424 placed, utilisation 59.44%, wire 522,823 um, 0 router
and 0 DRC markers judged, power 167.6 mW at TT on the workload and static
drop 0.89% (estimates: the memories have a typical view only), 2,613
cycles for March C-.

Against run 13 (release 1.1): setup at SS fell from +19.1 to +12.2 ps, hold
at FF from +8.7 to +3.2 ps and at SS from +11.4 to +7.5 ps; 1,535 more
cells synthesized and 1,889 more placed (the clamp counts); hold buffers
3,358 against 3,043.

The repaired exceptions on this layout
--------------------------------------

Timed by a scratch OpenSTA session on ``final.odb`` and ``final.spef`` of
the build, one session a mode, with both corners and the mode's SDC as
sign-off reads them (the session script is not in the tree):

- Capture and shift: all 63 ``ring_clk`` to ``clk`` crossing endpoints
  (``u_ring.held_config_q*/D`` and the D pins of the synchronizers' first
  stages) have a hold path; the worst is +118.6 ps at SS, from
  ``u_ring.config_bus_q[39]`` into ``held_config_q[39]``, and +29.4 ps at
  FF, from ``config_bus_q[7]`` into ``held_config_q[7]``. Sign-off's
  hold figure above covers them, since it times every endpoint.
- Func and mbist: 2,423 endpoints are reached from ``u_bist.select_q`` at
  889 ps; the worst setup slack from it is +33.5 ps at SS, into
  ``wd_in[35]`` of line buffer 3's memory (an estimate, through the
  memory's typical view), and the worst hold slack +39.6 ps at FF.

Capture and scan hops (``make capture-report``)
-----------------------------------------------

On the build's ``final.odb`` and ``final.spef`` (3 sessions, 4 threads),
with the report as commit 293fd58 has it:

::

   summary FF: 14105 capture hold endpoints under 30 ps (0 below 0 ps), 0 of them
     without a hold check in the flow SDC, 0 with more slack in the flow SDC
   summary SS: 77 capture hold endpoints under 30 ps (0 below 0 ps), 0 of them
     without a hold check in the flow SDC, 0 with more slack in the flow SDC
   summary scan hops: 149 SI pins with a driver, 0 of them without a hold check
     in some mode, 0 without a setup check in some mode, 0 with a check that
     starts elsewhere than at the chain driver, 3 fed only from behind gates
     that a mode holds open (modes shift, capture, flow, SS and FF)
   report_capture: PASS

The report as it stood before 293fd58 failed on this database, with three
lines: it required the SI pin of ``u_ring.u_sync_status_request.first_q``
to be fed from ``u_ring.status_ack_q``, which was run 13's chain order;
here it is fed from ``u_ring.count_capture_q[34]``, and that hop had hold
checks of 38.0 ps at SS and 11.9 ps at FF in every mode. ``make
capture-report-negative`` on the same database failed as it should, first
with ``FAIL shift SS: u_ring.u_sync_config_ack.first_q$_SDFF_PP1_/SI (from
u_range.u_clamp_count.pending_q[0]$_DFFE_PP_/CLK) has no hold check``.

Own checks
----------

``make own-final``, run by ``make signoff`` beside sign-off. Every negative
case failed as it should.

- ``check_floorplan``: all passed (utilization at the floorplan 54.49%, 136
  south pins in fabric order, 12,864 flops all scan flops, 16 chains of 804).
- ``scan_flush.py``: PASS, 16 chains of 804 flops, 256 alternating and 256
  random bits each on ``final.v``.
- ``reset_x.py``: PASS, control outputs known from edge 3 of each clock.
- ``check_slvt``: PASS, 0 of 70,424 cells.
- ``check_sram_paths``: PASS, read 156.8 ps, write 205.2 ps at SS
  (estimates).
- ``check_clock_slew``: N/A, no SDC sets a clock-path transition.
- ``check_clock_tree``: FAIL at SS on one memory lead, transpose 6 at 65.1
  ps against the window of 15 to 65 ps; the
  latest register 423.6 ps (limit 460), spread 81.3 ps (110), the other
  leads 23.6 to 63.3 ps. PASS at FF: latest register 243.2 ps (290),
  spread 51.6 ps (80), leads 21.1 to 36.1 ps.

Views and integration
---------------------

``make views-integration`` on the committed views of this build passed:
SS setup 53.0 ps at worst (``scan_out[9]``), hold 37.0 ps (``out_ready``),
fabric setup 90.6 ps at ``in_ready``; FF setup 212.3 ps (``bist_fail``),
hold 0.1 ps at worst (``scan_out[14]``), fabric hold 10.0 ps
(``out_data[6]``); 136 south pins in fabric order.
``make views-integration-negative`` failed on both bad inputs as it should.

Release
-------

``make release`` in the clone at commit fe0dd9d (16:25 to 17:12 UTC, 47
minutes, beside a CI run): SIGNOFF PASS with the release bars, 30 checks
passing, ``lock``, ``rebuilt`` (the committed LEF and Liberty equal the
rebuilt ones) and ``record`` (21 items, the figures against
``runs/signoff.csv``) among them; frozen, antenna, levels and faults not
applicable. This build is release 1.2 (doc/release.rst).

What was not run
----------------

- The memory lead of transpose 6 was not mended: no ECO ran on this layout
  after sign-off (``signoff/pending``, row ``clock_tree``).
- No top-level router has read the LEF. The integration check times func
  mode only.
- The scratch sessions above are not part of ``make``; their figures rest
  on this build alone.
