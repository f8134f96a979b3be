Clamp counts on a full-size frame
=================================

``make clamp-full-frame`` at commit 7fc5665 (RTL 1.2), outside CI. The
script (``tests/full_frame/run.sh``) writes one 1,024 by 1,024 frame case
with ``model/make_cases.py --full-frame``, builds the testbench with
Verilator as sign-off builds it, and runs ``+test=clamp_full`` at 0.889 ns.
The frame comes from the bench's xorshift source (seed 0x5851F42D4C957F2D),
with N = 2, WMAX_R = 0x0400 and WMAX_A = 0x0800, so that most weights are
clamped and both counts pass 16 bits. The case generator refuses a frame
whose counts stay at or below 65,535.

.. code-block:: text

   NOTE 470633.217 ns test=clamp_full: 1024 x 1024 frame: CLAMP_R reads 512588,
        CLAMP_A reads 502004, the model gives 512588 and 502004
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Count
     - Read at 0x15 to 0x1A
     - Model
   * - CLAMP_R
     - 512,588 (0x7D24C)
     - 512,588
   * - CLAMP_A
     - 502,004 (0x7A8F4)
     - 502,004

The build and run took 6 min 45 s of wall time on a loaded machine, of which
the simulation took 5 s. A run of the same bench with one expected count
changed in a copy of the case failed with ``BENCH FAIL test=clamp_full, 1
errors``. This
covers DR-11 (doc/design_review.rst).
