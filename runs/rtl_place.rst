RTL through placement
=====================

The first run of the flow on the RTL in ``rtl/`` (operand precision P = 10,
tree at commit f425bac plus the uncommitted flow files), with the default make
variables::

    make place

The flow SDC was ``constraints/sva_flow.sdc``, which has no crossing
exceptions yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 61,081 (12,566 DFFHQNx1, 29 ICGx1)
   * - Cell area after synthesis
     - 8,630.4 um2
   * - Die
     - 328.320 x 164.160 um
   * - Core
     - 319.680 x 155.520 um
   * - Utilization at floorplan
     - 54.08%
   * - Middle gap, south band
     - 48.32 um, 71.52 um
   * - Scan flops
     - 12,566 (every flop)
   * - Placed cells (no taps)
     - 62,020
   * - Design area after placement
     - 28,263 um2 (57%)
   * - Worst setup slack, clk to clk
     - +16.1 ps
   * - Worst setup slack, ring_clk to ring_clk
     - +4,343.9 ps
   * - WNS, TNS over all paths
     - -124.1 ps, -8,687.1 ps
   * - Slew, capacitance, fanout violations
     - 0, 0, 0

Timing is at SS with ideal clocks and placement parasitics. Every failing path
crosses between ``clk`` and ``ring_clk``, which are timed as if related
because the crossing exceptions are not written yet::

    u_ring.u_sync_status_ack.first_q$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 39943.18 40067.23 -124.06 (VIOLATED)
    u_ring.held_config_q[16]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 39941.49 40064.43 -122.94 (VIOLATED)
    u_ring.status_capture_q[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 969936.56 969966.19  -29.70 (VIOLATED)

The worst path inside ``clk``::

    u_azimuth.g_lane[0].u_lane.product_sum_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.92  817.84   16.07 (MET)

Checks
------

``make check-place`` passed every item, with the chain balance not checked
because the chains are not stitched. ``make check-place-negative`` and
``make check-sdc-negative`` failed as they should. ``make check-sdc`` read the
four SDCs cleanly. It counted 1,664 endpoints in func and mbist behind the
collar bypass gates, which ``test_mode`` at 0 holds shut, and 20,291 endpoints
in shift behind gates held open.

The early sign-off run passed on this database::

    signoff run signoff/sva.toml --early build/flow/5_place.odb --out build/flow/early

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 66 s
    PASS  constrained  26 of 26 items passed, 66 s
    PASS  sdc          30 of 30 items passed, 67 s
    SIGNOFF PARTIAL sva (not signed off): 5 passed

Not done
--------

- The crossing exceptions between ``clk`` and ``ring_clk``.
- Hold, the fast corner, the clock tree and scan stitching.
- The via cut pitches above M5 were not checked against the DRC deck, and no
  IR drop analysis was run.

Rerun with the crossings bounded
--------------------------------

The crossing exceptions were then added to ``constraints/sva_common.sdc``
(commit 33135a9) and only the placement stage reran, since the content stamps
of the earlier stages did not change. Same tree otherwise, ``make place``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Rerun
   * - Worst setup slack, all paths
     - -124.1 ps
     - +10.5 ps
   * - TNS
     - -8,687.1 ps
     - 0
   * - Placed cells (no taps, no macros)
     - 62,020
     - 61,926
   * - Timing repair buffers
     -
     - 4,266
   * - Design area
     - 28,263 um2 (57%)
     - 28,256 um2 (57%)

The ten worst crossing paths have 787 to 794 ps of slack against their
889 ps bounds and about 4.9 ns against the 5 ns bounds on the held buses.
No cell is SLVT: the flow maps to LVT and RVT only. ``make check-place``,
``check-place-negative``, ``check-sdc`` and ``check-sdc-negative`` behaved as
before, and the early sign-off passed every check it runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 12 s
    PASS  exceptions   3 of 3 items passed, 76 s
    PASS  constrained  26 of 26 items passed, 76 s
    PASS  sdc          30 of 30 items passed, 76 s
    figures: timed_endpoints=74085 exceptions=14 excepted_endpoints=642 max_delays_ns=5.889
    SIGNOFF PARTIAL sva (not signed off): 5 passed

Not checked at this stage: hold (no clock tree), the fast corner, routing
congestion, the scan chains (not stitched) and the drop on the grid.
