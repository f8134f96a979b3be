Skeleton through placement
==========================

The flow was brought up on a throwaway top, since the RTL was not in ``rtl/``
yet. The skeleton has the real ports of ``sva``, the real wrappers
(``sva_sram_256x64``, ``sva_sram_256x128``, ``sva_clock_gate``, ``sva_sync``)
under the real instance names, and stand-in logic between the ports and the
macros (8x8 multipliers on the line-buffer read data). Its numbers say how the
flow behaves, not how the block will time.

The repository had no commit yet. The run was made from the working tree
with::

    make place RTL_FILES="<skeleton> rtl/sva_sram_256x64.sv rtl/sva_sram_256x128.sv rtl/sva_clock_gate.sv rtl/sva_sync.sv" \
      FLOW_SDC="constraints/sva_flow.sdc <skeleton crossings>"

The second SDC bounded the skeleton's own crossings and is not part of the
project.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 47,940 (4,164 DFFHQNx1)
   * - Cell area after synthesis
     - 6,103.5 um2
   * - Die
     - 313.200 x 156.600 um
   * - Core
     - 304.560 x 147.960 um
   * - Utilization at floorplan
     - 54.06%
   * - Middle gap, south band
     - 33.20 um, 63.96 um
   * - Scan flops
     - 4,164 (every flop)
   * - Placed cells (no taps)
     - 59,558
   * - Design area after placement
     - 25,849 um2 (57%)
   * - WNS, TNS at SS
     - -170.5 ps, -38,183.7 ps
   * - Slew, capacitance, fanout violations
     - 0, 0, 0

The remaining misses end at the azimuth registers. The worst path starts at
a line-buffer macro (240 ps clock to read data with the 10% derate) and runs
through an 8x8 multiplier in the same cycle::

    azimuth_q[1][47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.63 1009.16 -170.53 (VIOLATED)

That is skeleton logic.

Scan enable
-----------

Placement was first timed with ``sva_func.sdc``. There ``scan_en`` is held at 0
by case analysis, and ``repair_design`` left the net unbuffered, so its 4,165
loads (every SE pin and the ICG) were driven straight from the input buffer::

    azimuth_q[0][122]$_DFF_P_/SE          320.00 35863.97 -35543.97 (VIOLATED)

We added ``sva_flow.sdc`` for the flow, with the functional clocks and budgets
and no case analysis. The scan enable then got its buffer tree, but it was
timed against half of the 889 ps period, which no tree over 4,164 flops can
meet::

    [INFO RSZ-0094] Found 4449 endpoints with setup violations.
    azimuth_q[4][103]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  807.69 1231.76 -424.08 (VIOLATED)

``scan_en`` and ``test_mode`` only change in shift mode, where both clocks run
at 10 ns and the ports have 5 ns. The flow SDC now bounds them with
``set_max_delay 5000``, which leaves the functional paths as the only misses.

.. list-table::
   :header-rows: 1

   * - Flow SDC
     - Violating endpoints before repair
     - WNS (ps)
     - TNS (ps)
     - Slew violations
   * - ``sva_func.sdc`` (scan_en at 0)
     - 739
     - -187.6
     - -41,472.9
     - SE pins at 35.9 ns
   * - ``sva_flow.sdc``, scan_en at half period
     - 4,449
     - -424.1
     - -786,945.6
     - 0
   * - ``sva_flow.sdc``, scan_en bounded to 5 ns
     - 673
     - -170.5
     - -38,183.7
     - 0

Checks
------

``make check-place`` passed every item on this database. The chain balance was
not checked, because the chains are not stitched. ``make check-place-negative``
failed as it should, on ``south pin 7 is in_data[4], not in_data[3]``.
``make check-sdc`` read all four SDCs cleanly. In shift mode 134 endpoints
behind the output clock gate were counted as untimed by OpenSTA. Both cases of
``make check-sdc-negative`` failed as they should.

Two more bad inputs were tried by hand in a scratch folder. With the VDD pin
of one transpose macro disconnected, ``check_supplies`` stopped with
``1 supply pins unconnected``. With one transpose macro moved onto its
neighbour in the DEF, ``check_floorplan.tcl`` reported the overlap, the row in
its keep-out and a channel of -11.72 um.

Not done
--------

- No hold analysis, no fast corner and no clock tree. Timing is at SS with
  ideal clocks.
- The via cut pitches above M5 were not checked against the DRC deck, and no
  IR drop analysis was run.
- The skeleton's crossings were bounded by a scratch SDC, and the project SDCs
  have no crossing exceptions yet.
