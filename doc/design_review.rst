==========================
SVA engine: design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case, and the specification (``doc/plan.rst``) carries
the fix. The last column names the test or run that covers the finding, and is
filled in as those land. "Passes" names the commit at which the covering test
last passed in ``signoff run signoff/sva.toml --only design,bench``; "open"
means the covering test or run has not run yet.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lockstep advance that waits for framer beats leaves the last ~35
       beats of a frame in the solver pipelines when no frame follows
       (S = 32, L = 8, N = 1), so the last strip never swaps and a BIST start
       waiting for the drain deadlocks.
     - high
     - Advance depends only on room in the transpose. Every beat carries a
       valid bit and a position tag, and the framer sends empty beats.
     - bench ``test=drain`` (every output beat, last ``out_eol``); goal
       frame_overhead_cycles from ``test=workload`` (0 cycles). Passes at
       50d35e3.
   * - DR-2
     - N = 1, S = 256: the last beat of range line j+1 is written to the bank
       that the first beat of azimuth line j+1 reads in the same cycle. With
       the macro chosen by the top address bit both land on macro 0.
     - high
     - Even beats in macro 0, odd beats in macro 1. The bank line count runs
       on across frames.
     - bench ``test=n1`` (S = 32 and 512); RTL assertion in ``sva_linebuf``
       that no macro gets a read and a write in one cycle (never fired).
       Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - DR-3
     - Advance 1,1,1,0,1,1: read data returned in a stalled cycle is not
       loaded, and the macro's output is unknown after the idle cycle.
     - high
     - A read whose data cannot be taken is repeated at the same address
       (ce and address held), in the line buffer and the transpose.
     - bench ``test=stalls``; the bench's macro model returns garbage after
       an idle cycle. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - DR-4
     - S written low byte first while a frame starts gives S = 1,248; S
       applied when frame F+1 enters cuts F's last strip at the transpose.
     - high
     - Staged registers copied in one handshake on commit; the configuration
       travels with the frame in a slot; multi-byte status from a snapshot.
     - bench ``test=reconfig``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - DR-5
     - Core reset alone: a frame started right after reset ran on defaults,
       and beats were accepted during the synchronizer latency.
     - medium
     - Reset defined at the synchronized reset with its latency and minimum
       length. ``in_ready`` stays low until a copy made after the reset is
       held.
     - bench ``test=core_reset``; core reset alone stepped across a copy in
       ``test=both_resets``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - DR-6
     - Ring reset of one node cuts frames in flight to the next node, which
       writes a wrong byte or loses the write.
     - medium
     - A node discards a frame cut short by a new frame mark or its own
       reset. After a ring reset the core runs on, and STATUS.RING_RESET is
       set until the next commit.
     - bench ``test=ring_reset``; ring reset alone stepped across a copy in
       ``test=both_resets``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - DR-7
     - A carry-propagate subtract of the remainder takes about 410 ps per
       quotient bit at SS in LVT, so two bits a cycle need SLVT throughout
       the divider (over 25% of cells at P = 14).
     - medium
     - Radix 4 with a carry-save partial remainder and digit selection from
       a short estimate, corrected to the exact truncated quotient.
     - solver-level comparison (``tests/solver``); slow-corner timing of the
       solver and its SLVT share at placement and after routing (runs/). The
       comparison passes at P = 10, 12 and 14; placed worst setup slack +10.5
       ps with no SLVT cell (runs/rtl_place.rst, commit 33135a9); routed, no
       solver path among the two that miss setup at SS, and 0% SLVT
       (runs/backend_signoff.rst); setup met at SS with 0% SLVT after the
       ECO stage (runs/backend_eco.rst, run 2).
   * - DR-8
     - Hold buffers on 1,844 macro input pins (50 ps hold) plus shift-hold
       buffers would push the placed count past 48,000 when P grows.
     - medium
     - Macro clock pins about 40 ps ahead of the launching registers; P set
       from a projection that counts hold buffers, checked against the first
       routed run.
     - runs/sizing.rst (synthesized count and projection), the first routed
       run (runs/backend_route.rst: 74,019 cells, 8,736 hold buffers) and
       the second (runs/backend_signoff.rst: 72,986 cells, 7,801 hold
       buffers, memory leads of 2 to 48 ps with two memories 13 ps late).
       Checked twice; P stays at 10, the smallest value allowed, and the
       early memory clocks are still short of their 40 ps. In the
       clean-checkout runs (runs/backend_eco.rst) transposes 4 to 7 came 70
       to 100 ps after the other memories; the ECO stage sizes the buffer at
       such a memory's clock pin to balance its read and write slack (run 2:
       74,020 cells, setup met). With the rebuilt tree and the scan order by
       clock branch (runs/clock_tree.rst, commit 05e8e5d) the tree stage
       needed 2,214 hold buffers and global route 16, against 6,817 and
       985; the memory leads read -18 to +66 ps at global route.
   * - DR-9
     - A BIST start during a 1,024 by 1,024 frame waited about 520,000 cycles
       for the frame to end.
     - low
     - Superseded by SR-2 below: a start is accepted only when the engine is
       idle and refused otherwise, so it never waits for a frame.
     - bench ``test=bist`` (starts refused while a frame drains,
       ``bist_cycles`` 2,613 after idling). Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - DR-10
     - P = 12, g = (0, 30000), s = (1000, -10): a shared normalization shift
       leaves s with 6 bits and gives w = 0 or 0.49 instead of 0.30.
     - low
     - g and s are normalized by their own shifts; the difference is applied
       to the quotient. Error bound stated in the specification.
     - model self-test (``model/test_sva_model.py``); directed solver
       vectors. Passes at 50d35e3 and in CI at
       3caf872.

Second review
=============

A second reading of the plan against the requirements raised five more cases.
Each was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A core reset after line 499 of a 1,024-line frame: the source sends
       line 500 as the framer's line 0, and every later frame is assembled
       from two images, because the frame runs on by its counts.
     - high
     - ``in_eot`` ends the input frame: a short frame is padded with zero
       samples, and beats beyond the counts are dropped through the next
       ``in_eot``. The sink discards its partial frame after a core reset.
     - bench ``test=core_reset`` and ``test=framing``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - SR-2
     - A BIST start after 500 input lines discards the frame, but the source
       still holds lines 500 to 1,023 and the fabric has half a frame, and
       nothing tells either of them.
     - high
     - A start is accepted only when the engine is idle (no frame open or in
       flight); otherwise it is refused with ERRORS.BIST_REFUSED. The host
       clears ENABLE and reads STATUS until one read shows ENABLED 0 and
       IDLE 1, and starts again from there if the start is refused.
     - bench ``test=bist``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - SR-3
     - Staged writes are copied after every core reset, so a half-written
       new set (S = 512 with the old L) reaches the core without a commit.
     - high
     - A committed set in the ring domain, loaded only by an accepted commit
       while no copy is in progress, is what the core is sent.
     - bench ``test=core_reset`` (uncommitted S and L staged before the
       reset), ``test=reconfig``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).
   * - SR-4
     - Saturating the normalized quotient at 1 before the shift: g = (-2047,
       0), s = (8192, 0), wmax = 0.5 gives -1023 instead of 0.
     - medium
     - The normalized quotient has two integer bits and is not saturated; the
       shift is applied first, then the clamp to wmax.
     - model self-test and solver vectors (directed case
       g = (-2047, 0), s = (8192, 0)). Passes at 50d35e3 and in CI at
       3caf872.
   * - SR-5
     - A five-cycle core reset during a status handshake: the ring never sees
       the request low, keeps its acknowledge high and captures nothing,
       while the core takes the old acknowledge for its new request.
     - medium
     - After a core reset the core keeps its requests low for 48 clk cycles
       (more than four ring cycles), so the ring sees them low, and starts no
       handshake before it has seen the acknowledge low. The minimum core
       reset is 4 clk cycles. The acknowledge rule alone was not enough: a
       request held in the ring's synchronizer across a short reset let the
       ring capture a status bus that the core was reloading.
     - bench ``test=both_resets`` (reset in each cycle of a transfer) and
       ``test=core_reset``. Passes at 50d35e3 and in the
       sign-off of the second routed run (runs/backend_signoff.rst) and of both
       clean-checkout runs (runs/backend_eco.rst).

Release 1.2
===========

The release 1.2 plan (the clamp counts, built as a functional ECO on the
release 1.1 layout) was read against the requirements and the released
design, and five cases were worked through it. The plan carries each fix.
"To be run" marks a covering test or run that has not run yet. The layout
that holds the clamp counts is now built from synthesis (run 14,
runs/backend_run14.rst); the ECO runs at commit 270ef78 (README, "Using
it"), and DR-13 and DR-15 concern it alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - A 1,024 by 1,024 frame has 1,048,576 samples a pass. In clutter whose
       neighbours are independent about a fifth of the weights exceed a wmax
       of 0.5, so 16-bit counts would read 0xFFFF on every full-size frame.
     - high
     - 21-bit counts at 0x15 to 0x1A, read as LO, MID and HI bytes with a
       13-bit snapshot taken on the LO read. They hold every sample of the
       largest frame.
     - ``make clamp-full-frame`` (outside CI): a 1,024 by 1,024 bench frame
       at WMAX_R 0x0400 and WMAX_A 0x0800 read 512,588 and 502,004, equal to
       the model, at commit 7fc5665 (runs/clamp_full_frame.rst). The model's
       self-test
       (``test_full_size_counts_need_21_bits``) counts 484,088 and 481,494
       on a 1,024 by 1,024 frame at wmax 0x1000 and P = 10.
   * - DR-12
     - N = 2, 1,024 by 1,024: the range count is final about 15 cycles after
       the last input beat, and the flush and last strip take about 3,000
       cycles more. A count published at the end of its pass would pair
       frame k's range count with frame k-1's azimuth count.
     - medium
     - Each pass copies its final count into a pending count, and both move
       to the held counts in one cycle when the frame's last output beat
       leaves. A pass keeps room for two pending counts, because a next frame
       of 8 lines can end both passes while the sink holds the last beats of
       the frame before. A BIST start with a frame in flight is refused
       (SR-2), so no frame is discarded and a refused start changes no
       count.
     - bench ``test=drain`` (both counts read during the flush and the last
       strip still show the previous frame, then frames of 8 lines each
       held at its last output beat until the next one's passes have ended,
       two pending counts a pass) and ``test=bist`` (a start during a frame
       and one after its last input beat leave the held counts unchanged).
       Both pass at commit 7fc5665 (sign-off's bench level, 16 of 16).
   * - DR-13
     - The base layout is filled, so the free sites near the lanes and the
       ring hold fillers. Placing the new cells removes them, and the frozen
       placement check counts every removed cell and fails on the first run.
     - medium
     - Fillers are removed before the new cells are placed, the base's own
       return wherever no new cell overlaps them, and the gaps are filled
       before detailed routing. The frozen check leaves fill out: with the
       fill pattern listed as an exception it failed only on that exception
       matching no change (scratch ECO on run 13's layout), so the table
       lists the new flops alone.
     - the ECO sign-off's frozen check (``signoff/sva_eco.toml``, at commit
       270ef78): on the scratch ECO, placement, pins, pin order, outline and
       clock tree passed with 0 changes. Run 14, built from synthesis, has no
       frozen placement to check.
   * - DR-14
     - 68 of the new flops are on ring_clk. Stitched into the nearest chain
       they land between clk flops without a lockup latch, and a shift hop
       from the shallow ring_clk tree into a clk flop about 300 ps later in
       the tree loses a bit.
     - medium
     - New ring_clk flops join the ring_clk segment at the head of its chain,
       ahead of the existing lockup latch. The new clk flops balance the
       chains, which stay within 10% of each other.
     - run 14 (runs/backend_run14.rst): the flow's stitch puts all 350
       ring_clk flops ahead of the lockup latch in chain 6, the 16 chains
       hold 804 flops each, ``scan_flush.py`` flushed all 16 on
       ``final.v``, and sign-off timed shift at SS, TT and FF (hold +7.5 ps
       at SS, +3.2 ps at FF). The first ECO (runs/eco_clamp_counts.rst, at
       commit 270ef78) put the 68 ring_clk flops ahead of the latch and kept
       its chains at 785 to 854 flops; no final ECO database was flushed.
   * - DR-15
     - An incremental detailed route of a block of 70,000 cells runs the
       router's first passes again at about 15 minutes each, and a DRT-1231
       pass and the antenna passes add more, so one round takes about 70
       minutes against a budget of 60.
     - low
     - The budget is under 2 hours from the base to the routed and extracted
       ECO, with every detailed route pass incremental.
     - the ECO run's stage times in its run record. The first ECO
       (runs/eco_clamp_counts.rst) took 946 s to patch and 7,541 s to route,
       over the budget: four markers on new cells that no retry moved, so
       three of its four tries (81 min) gained nothing. Unmet; the layout
       built from synthesis took 3 h 5 min to the GDS (run 14).
