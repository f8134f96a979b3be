=====================================
SVA engine: specification and plan
=====================================

The engine applies spatially variant apodization (SVA) to focused SAR imagery.
It takes complex samples at two per cycle on the core clock (``clk``, 1.125 GHz,
889 ps), runs a range pass on the incoming stream and an azimuth pass across
lines, and sends the result out as azimuth-major tiles of 4 lines by 32 samples.
It is one flat ASAP7 block named ``sva`` with 18 SRAM macros. Both streams
connect to the frame-buffer fabric's hardened port on the south edge.
Configuration and status travel on the payload's register ring, 8 bits wide on
its own 100 MHz clock (``ring_clk``).

This document is the specification from which the reference model (``model/``),
the RTL (``rtl/``) and the testbench (``tb/``) are written. The ports, the
ring protocol and the register map are specified in the interface document
(``doc/interface.rst``).

.. contents::
   :local:
   :depth: 1

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - input framer
     - ``sva_framer``
     - skid buffer on the input port, line and frame counts, flag checks,
       frame padding and dropping, the neighbour window for the range pass,
       flush positions, frame configuration slots
   * - range solver array
     - ``sva_solver_array`` (``u_range``)
     - two lanes, one for each sample of a beat
   * - line-buffer controller
     - ``sva_linebuf``
     - bank rotation, one write and two reads per cycle, bank mux, azimuth
       triplets
   * - azimuth solver array
     - ``sva_solver_array`` (``u_azimuth``)
     - two lanes, triplet from banks j-N and j and from the range output
       (line j+N)
   * - transpose sequencer
     - ``sva_transpose``
     - ping-pong strips, tile order, output skid buffer, the advance signal
   * - ring interface
     - ``sva_ring``
     - ring protocol, configuration and status registers, both handshakes
       and their core-side registers
   * - BIST controller and collars
     - ``sva_bist``, ``sva_collar``
     - March C- on all macros in parallel; the collars hold the macros
   * - wrappers
     - ``sva_sram_256x64``, ``sva_sram_256x128``, ``sva_clock_gate``,
       ``sva_sync``
     - the only modules that name kit cells or macros (``sva_sync`` is plain
       RTL kept as its own module)

Samples and beats
=================

A sample is 32 bits: I in bits 15:0 and Q in bits 31:16, each a 16-bit two's
complement integer. A beat carries two samples, the earlier one (lower sample
index, or lower line on the output) in bits 31:0. A line holds S samples
(S/2 beats) and a frame holds L lines. S is a multiple of 32 from 32 to 1,024
and L a multiple of 4 from 8 to 1,024. N, the oversampling factor, is 1 or 2.

Solver arithmetic
=================

Both passes use the same lane. For a sample g with neighbours a = x[k-N] and
b = x[k+N] (range: along the line, azimuth: the same sample in lines j-N and
j+N), the lane forms s = a + b, the weight w = -Re(g s*) / \|s\|^2, clamps w to
[0, wmax], and outputs y = g + w s. The arithmetic below is exact to the bit.
The reference model (``model/sva_model.py``) implements it literally, and the
RTL must match the model on every input.

P is the operand precision, a parameter of the RTL from 10 to 14. The chosen
value is recorded in the section on sizing below.

Pass-through cases
------------------

The output equals g (w = 0) when any of these holds:

- a neighbour lies outside the line (range pass: k < N or k + N >= S) or
  outside the frame (azimuth pass: j < N or j + N >= L);
- s = 0 (both components);
- the pass is bypassed by its configuration bit;
- the numerator defined below is zero or negative.

Steps
-----

1. Sum. sI = aI + bI and sQ = aQ + bQ, as 17-bit two's complement integers.

2. Normalization. For an n-bit two's complement value v, clrsb(v) is the number
   of bits below the sign bit that equal the sign bit (0 to n-1). The shifts are
   ``lg = min(clrsb16(gI), clrsb16(gQ))`` and
   ``ls = min(clrsb17(sI), clrsb17(sQ))``. The normalized operands are P-bit
   signed values taken with an arithmetic shift (rounding toward minus
   infinity):

   - ``gpI = (gI << lg) >> (16 - P)``, and likewise gpQ;
   - ``spI = (sI << ls) >> (17 - P)``, and likewise spQ.

   The left shift never overflows, so g ≈ gp 2^(16-P-lg) and
   s ≈ sp 2^(17-P-ls). For s not zero, max(\|spI\|, \|spQ\|) >= 2^(P-2).

3. Products. ``num = -(gpI spI + gpQ spQ)`` and ``den = spI^2 + spQ^2``, both
   exact. If num <= 0 the weight is 0.

4. Quotient. ``Q = floor(num 2^P / den)``, exact. Because \|num\| <= \|gp\| \|sp\|
   and \|sp\| >= 2^(P-2), num / den < 2 sqrt(2), so Q < 2^(P+2) and Q has two
   integer bits and P fraction bits. The quotient is not saturated here.

5. Scaling, saturation and clamp. With ``e = ls - lg - 1 + 16 - P``, the
   weight in units of 2^-16 is ``W_raw = Q << e`` for e >= 0 and
   ``W_raw = Q >> -e`` (discarding the low bits) for e < 0. Then
   ``W = min(W_raw, wmax)``, where wmax is the pass's 16-bit unsigned fraction
   (wmax / 65,536). W is therefore a 16-bit unsigned value, and the
   saturation at 1 is contained in the clamp, because wmax < 1. The shift is
   applied before the clamp, so a normalized quotient above 1 still gives the
   right weight.

6. Output. For each component c of I and Q, ``t = W sc`` (exact, 34 bits
   signed, with the 17-bit sum sc), ``r = (t + 2^15) >> 16`` (arithmetic shift,
   so halves round up), and ``yc = sat16(gc + r)``, saturated to
   [-32,768, 32,767]. With W = 0 this gives y = g exactly, so the pass-through
   cases only force W to 0.

Error bound
-----------

The truncations in step 2 and the quotient in step 4 bound the error of the
weight before the clamp. With ρ = \|g\| / \|s\| and w the exact weight,

    \|W / 2^16 - clamp(w, 0, wmax)\| <= 2^(4-P) ρ + 2^-16.

The clamp is monotonic, so it does not widen the error. The output error is
then at most 2^(4-P) \|g\| + 2^-16 \|s\| + 1 LSB on each component, which is
\|g\| / 256 + 2 LSB at P = 12. Normalizing g and s by their own shifts keeps
this bound when \|g\| is much larger than \|s\| and on dark pixels, where a
shared shift would leave s with a few bits. The model's self-test checks the
bound over random operands spread across all magnitudes and over the directed
cases. Over 100,000 random operands at each P the largest observed error was
9.1, 6.9 and 5.5 times 2^-P ρ at P = 10, 12 and 14, against the bound of 16
(``model/test_sva_model.py``).

Example at P = 12: g = (0, 30000) and s = (1000, -10) have the exact weight
0.29997, and the lane gives W = 19,456 (0.2969), inside the bound. A shift
shared by g and s would leave s with 6 bits and give 0 or 0.49.

Lane pipeline
=============

A lane is a pipeline of registers that all load on the lockstep advance
(see below). Stage 0 is the registered neighbour triplet. The latency from
stage 0 to the registered output is ``LANE_LATENCY = 9 + ceil((P + 2) / 2)``
advances, the same in both arrays. It is a parameter of ``sva_solver_array``
from which the line-buffer controller takes its read timing.

.. list-table::
   :header-rows: 1

   * - Advances
     - Step
   * - 1
     - s = a + b, pass-through qualifiers
   * - 1
     - shifts lg and ls, normalized operands
   * - 2
     - four P x P products (partial-product reduction, then carry-propagate)
   * - 1
     - num and den, sign and zero tests
   * - ceil((P + 2) / 2)
     - quotient, two bits per advance (radix 4)
   * - 1
     - quotient correction, scaling by e, clamp to wmax
   * - 2
     - W sI and W sQ
   * - 1
     - add g, round, saturate
   * - 16 at P = 12, 17 at P = 14
     - total, against the cap of 18 advances

The quotient uses radix 4 with a carry-save partial remainder and quotient
digits in {-2, ..., 2} chosen from a short estimate of the remainder, because
a carry-propagate subtract of the whole remainder takes about 410 ps at the
slow corner in LVT, so two of them per 889 ps stage would need SLVT
throughout the divider. The digits are converted on the fly into Q and Q - 1,
and the sign of the final remainder selects one, so Q is exactly the
truncated quotient of step 4.

Flow control
============

Lockstep advance
----------------

The range array, the line-buffer controller, the azimuth array and the
transpose write side move in lockstep on one registered signal, ``advance``,
which drives the enables of the clock gates of those pipelines. Advance is
high in a cycle exactly when the transpose write side can take a beat in that
cycle, whether or not the framer has one. Every beat carries a valid bit and
its position tag (frame slot, line, beat) through the lockstep stages, and the
framer sends an empty beat (valid low) on an advance when it has none. The
tail of a frame therefore drains by itself when no frame follows, and
overlaps the next frame's fill when one does. Clock gates are held open while
the core is in reset, so synchronous resets reach gated registers.

Input framer
------------

The input port is a two-entry skid buffer with a registered ``in_ready``. A
beat is accepted in a cycle with ``in_valid`` and ``in_ready`` both high. The
framer takes accepted beats from the skid buffer only on an advance.

Beats get their position from counters that run from the frame's
configuration: beat m of line j of the frame, with the line complete after
S/2 beats and the frame complete after L lines. The flags are checked against
the counts:

- ``in_eol`` that disagrees with the count (set on a beat that is not the last
  of its line, or clear on one that is) sets the sticky error EOL_MISMATCH.
  The line is still closed by the count.
- ``in_eot`` ends the input frame. A beat with ``in_eot`` before the frame's
  last beat by the counts sets SHORT_FRAME, and the framer completes the frame
  with zero-valued beats (valid, data 0) to its counts. The input is not
  read while the framer pads.
- If the frame's last beat by the counts arrives without ``in_eot``, the
  framer sets LONG_FRAME and drops every following beat up to and including
  the next beat with ``in_eot``. Dropped beats are accepted on the port and
  discarded, and their ``in_eol`` is not checked.

A frame therefore always has exactly L lines of S samples at the solvers, and
the engine comes back into step with the source at the next ``in_eot``.
This covers a lost or an extra beat, and a core reset in the middle of the
source's frame (see Resets).

A frame starts with the first beat that the framer takes while it has no open
frame and ``CTRL.ENABLE`` is set in the held configuration. At that moment the
framer copies the held configuration into the frame's configuration slot
(below). With ENABLE clear, the framer finishes an open frame and then takes
no more beats, and ``in_ready`` stays low.

Range neighbour window
----------------------

For beat m, lane 0 holds sample 2m and lane 1 sample 2m+1. Their neighbours
at distance N lie in beats m-1, m and m+1, so the framer keeps a window of
three beats. The triplet for beat m is sent on the advance after beat m+1 of
the same line has been taken, or, for the last beat of a line, on the advance
after the next beat has been taken or on the first advance with no beat
waiting, whichever comes first. Neighbours outside the line are marked with
the edge flags of the pass-through rule. With a source that is always valid,
the window adds no bubble.

Frame phases and period
-----------------------

A frame runs in three phases at the range output:

- fill: range lines 0 to N-1, no azimuth output;
- steady: range line j+N meets azimuth line j;
- flush: azimuth lines L-N to L-1 from the banks alone. The framer sends N
  lines of flush positions (valid low, flagged as flush, lines L to L+N-1)
  and takes no input beat during those N S / 2 advances.

With the source always valid and the sink always ready, a frame that follows
another frame of the same width and N takes exactly (L + N) S / 2 cycles from
its first accepted input beat to the first accepted input beat of the next
frame: 524,288 cycles plus N lines for 1,024 by 1,024. The skid buffer takes
the next frame's first beats while the framer sends flush positions, so a
frame that starts from an idle source (its first beat not waiting in the skid
buffer) shows L S / 2 at the port for its own interval, and the flush time
appears in the next one.
A frame that follows one with a larger S can be held by the transpose for up
to 2 (S_previous - S) cycles at its first strip, because the ping-pong strips
then drain slower than they fill.

Configuration slots
-------------------

S, L, N, the bypass bits and both wmax values belong to a frame. The framer
holds four configuration slots. At a frame start it writes the held
configuration into the next slot, and every beat carries the slot number in
its tag, so each unit applies the frame's own values when the frame reaches
it (the transpose read side at its strip swap). At most three frames are in
flight between the framer and the output, so a slot is never reused while a
unit still reads it.

Line buffer
===========

Five banks of two ``fakeram_256x64`` macros each hold one line of up to 1,024
samples (512 beats). Beat m of a line is stored at word m/2 (rounded down) of
macro m mod 2 of its bank: even beats in macro 0 and odd beats in macro 1.

Range line r of a frame goes to bank (c + r) mod 5, where c is a line count
that runs on across frames and advances once for every range line written.
While range line j+N is written, the azimuth pass reads banks holding lines
j-N and j at the same beat. The three banks differ for N = 1 and N = 2, and
the count running on across frames keeps the next frame's fill away from the
banks that the flush of the last one still reads.

Reads are issued one advance ahead of the range output they meet, from the
tag of the beat one stage before the range output, so the write of beat m and
the reads for beat m+1 share a cycle. The read request is loaded into the
macro input registers on an advance and its data leaves the macro after the
next edge, so the data is taken into the azimuth triplet register two
advances after the read was loaded, and b (line j+N) is taken from the
registered write data. If advance is low between those two advances, the next
read has already replaced the request, so two 64-bit hold registers capture
the read data on the edge after every advance, and a 2:1 mux in front of the
triplet's g and a takes the held copy after a stall. At a line boundary with N = 1 the last
beat of range line j+1 is written while the first beat of azimuth line j+1 is
read from the same bank. The last beat of a line is odd and the first is even,
because S/2 is even, so the two accesses fall on different macros. The RTL
asserts that no macro is asked for a read and a write in one cycle.

Macro inputs (``ce``, ``we``, address, write data) come straight from
registers that load on the advance, through the collar's input mux. Read data
is valid in the cycle after the read and unknown after an idle cycle. While
advance is low the registers that drive ``ce`` and the address hold, so the
macro reads the same word on every edge, and the hold registers keep the
data of the read before it. The azimuth read path, from the macro's clock
through the collar bypass mux, the 10:1 bank mux (AND-OR with registered
one-hot selects) and the 2:1 hold mux to the azimuth triplet register, is one
cycle.

The azimuth triplet for beat m of line j is g from the bank of line j, a from
the bank of line j-N and b from the range output (line j+N), with the edge
flags of the pass-through rule and the frame's azimuth wmax and bypass bit.

Transpose
=========

Two strips of four ``fakeram_256x128`` macros reorder the azimuth output into
tiles. Azimuth line j of a frame goes to macro j mod 4 of the write strip. Two
consecutive beats (2w and 2w+1) are assembled into one 128-bit word at word
address w, beat 2w in bits 63:0.

The read strip's four macros are read together at one word address w, which
gives 4 lines by 4 samples, sent as 8 output beats. A tile covers 32 columns
(words 8t to 8t+7 for tile t) and has 64 beats. Beat b of a tile carries
column b/2 (rounded down): lines 0 and 1 of the strip for even b, lines 2 and
3 for odd b, the lower line in bits 31:0. ``out_eot`` marks beat 63 of every
tile and ``out_eol`` the last beat of a strip (also a tile's last beat). A
strip is S/32 tiles and a frame L/4 strips.

The strips swap when the write strip holds four lines and every word of the
read strip has been read and its data taken. Because the read side fetches a
word 8 beats before it is needed at most, the read strip is empty before the
write strip fills, and the swap costs no advance when the sink is always
ready. Read data that cannot be taken is read again at the same address, as
in the line buffer.

The output port is a two-entry skid buffer. ``out_ready`` is registered on
entry, ``out_valid`` and the data come from registers, so no combinational
path runs from ``out_ready`` to ``in_ready`` or from any input to any output.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - ring_clk
     - Held by case analysis
   * - ``func``
     - 889 ps
     - 10 ns
     - test_mode 0, scan_en 0, BIST select 0 (functional)
   * - ``mbist``
     - 889 ps
     - 10 ns
     - test_mode 0, scan_en 0, BIST select 1
   * - ``shift``
     - 10 ns
     - 10 ns
     - test_mode 1, scan_en 1
   * - ``capture``
     - 10 ns
     - 10 ns
     - test_mode 1, scan_en 0

The BIST select is one register in ``sva_bist`` (``u_bist.select_q``) that
drives every collar's mux. clk and ring_clk are asynchronous to each other in
``func`` and ``mbist``. In ``shift`` and ``capture`` the tester drives both
at 100 MHz in phase, and every port has 5 ns both ways.

``capture`` is the stuck-at capture cycle between a scan load and unload.
``test_mode`` stays high, so each macro is disabled and its collar's bypass
register drives the read data, and every scan flop takes its functional
input. Its hold paths, the bypass registers' outputs among them, are among the
shortest in the block. The mode is constrained by ``sva_capture.sdc`` alone, as
``shift`` is. ``sva_scan.sdc`` bounds ``scan_in`` to 5 ns from the port,
which in ``func`` sits on top of half a ``clk`` period of input delay, but in
``capture`` on top of 5 ns, and would leave the scan inputs no time at all. The BIST select register is a scan
flop and is not held, so both collar paths are timed. The flow's SDC leaves
``test_mode`` and ``scan_en`` free, so repair sees the capture paths too.

The crossing exceptions (``sva_common.sdc``) run from each source register
to the D pin of the register that takes it in the other clock: the first
stage of its own synchronizer, or the bus hold and capture registers. A scan
hop from a crossing source into one of those registers reaches the SI pin,
joins two registers of one clock, and keeps its setup and hold checks in
every mode and in the flow's repair (``make capture-report`` lists every
such hop).
Uncertainty is 27 ps for setup and 8 ps for hold. Setup is checked at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation and 10% on the macros,
whose Liberty view is typical only; hold at the slow and fast corners.

Resets
======

Each domain has its own reset pin, ``rst_n`` for clk and ``ring_rst_n`` for
ring_clk, active low and asynchronous at the pin. Each is synchronized by a
two-flop ``sva_sync`` in its own domain, and every flop of the domain uses a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset. A domain is in reset while its synchronized reset is asserted, which
follows the pin by two clock edges in each direction.

Core reset
----------

While the core is in reset:

- ``in_ready`` and ``out_valid`` are low, and ``bist_done`` and ``bist_fail``
  are low;
- every valid bit, counter, skid buffer, the strips' state, the held
  configuration, the errors, the frame count and the BIST state are cleared;
- the core's side of both handshakes is idle (requests low), and its copies of
  the ring's acknowledges read high.

The four port outputs are gated by the synchronized reset itself, because
their registers clear only at the edge after it is asserted. They are low
from the clk cycle in which the synchronized reset is asserted, so no
handshake completes at that edge.

After the core leaves reset it keeps both requests low for 48 clk cycles
(43 ns, more than four ring_clk cycles), so that the ring has seen each
request low, and then starts no handshake before it has seen the
acknowledge low. A transfer that was in flight when the reset began therefore
completes or ends on the ring side first, and the ring never captures a bus
that the core is loading again. The acknowledge rule alone is not enough: the
ring's request synchronizer can hold a request from before a short reset and
act on it after the core has seen the acknowledge low and reloaded its bus.
The core then asks for a copy of the committed configuration. ``in_ready``
rises 88 to 100 clk cycles after ``rst_n`` rises, once the core holds the
committed set. A core that leaves reset during a ring reset is served the
default set and keeps ``in_ready`` low until a commit with ENABLE. The first beat that it accepts
starts a new frame. If the source was not reset with the core, its partial
frame is realigned at its next ``in_eot`` as described for the framer. The
output of a frame that was in flight is lost, and the next output beat is the
first beat of a new frame's first tile. The fabric port must discard a
partial frame it holds when the engine's core is reset, which the host that
drives the resets arranges.

Minimum length: ``rst_n`` must be held low for at least 4 clk cycles. Two
cycles are taken by the synchronizer and at least two edges of reset then
reach every register. No handshake needs a longer reset, because the 48-cycle
hold after the reset gives the ring time to see the requests low.

Ring reset
----------

While the ring is in reset, ``ring_out_valid`` is low, the ring input is
ignored and nothing is forwarded. Like the core's ports, ``ring_out_valid``
is gated by the synchronized reset, so it is low from the ring cycle in which
that reset is asserted. The staging registers and the committed set
return to their defaults and the ring's side of both handshakes is idle
(acknowledges low). A ring frame cut short by the reset is discarded, and
after the reset the node ignores beats until the next ``ring_in_frame``. The
core runs on with the configuration it holds, and STATUS.RING_RESET is set
until the next accepted commit. If the core was capturing a configuration copy
at the moment of the ring reset, it captures the bus as it was, which holds
still because the bus registers have no reset. If it had not yet seen the
acknowledge, it keeps its request and is served with the committed set after
the ring reset, which is then the default set (ENABLE clear).

Minimum length: ``ring_rst_n`` must be held low for at least 4 ring_clk
cycles (40 ns), for the same reason as the core.

Both resets
-----------

With both resets asserted together, from any state, both domains reach the
states above, and after both are released the core is served with the default
set, so ``in_ready`` stays low until a commit with ENABLE set. The order of
release is free.

Clock-domain crossings
======================

Every crossing is one of these schemes, bounded in the constraints by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``rst_n``, ``ring_rst_n``
     - pin, own domain
     - two-flop synchronizer
   * - configuration request
     - clk to ring_clk
     - two-flop synchronizer
   * - configuration acknowledge
     - ring_clk to clk
     - two-flop synchronizer, set on core reset
   * - update pending
     - ring_clk to clk
     - two-flop synchronizer
   * - configuration bus (about 60 bits)
     - ring_clk to clk
     - held stable under the 4-phase handshake, captured on the synchronized
       acknowledge
   * - status request
     - clk to ring_clk
     - two-flop synchronizer
   * - status acknowledge
     - ring_clk to clk
     - two-flop synchronizer, set on core reset
   * - status bus (44 bits, 86 from release 1.2)
     - clk to ring_clk
     - held stable under the 4-phase handshake, captured on the synchronized
       request

Configuration transfer. The ring sets its update-pending flag on an accepted
commit or a BIST start. The core raises its request after a core reset or
when it sees update pending, provided it sees the acknowledge low. The ring,
seeing the request, loads the configuration bus from the committed set with
the commit and BIST-start flags, clears update pending, and raises the
acknowledge one ring cycle later. The core captures the bus on the first
cycle it sees the acknowledge high, then drops its request, and the ring drops
the acknowledge when it sees the request low.

Status transfer. The core loads the status bus and raises its request one
cycle later, whenever it sees the acknowledge low. The ring captures the bus
on the first cycle it sees the request high and raises the acknowledge. The
core drops the request on seeing the acknowledge, and the ring drops the
acknowledge on seeing the request low. The status age that this gives is
stated in doc/interface.rst, "Staging and commit".

The bus registers on the sending side have no reset, so a reset of either
side never changes a bus while the other side may capture it.

Register ring
=============

``sva_ring`` is the engine's node on the payload's register ring. It forwards
every ring beat, executes the ring frames addressed to it, and keeps the
staging registers, the committed set and the ring's copy of the status
values. The protocol and the register map are given in the interface document
(``doc/interface.rst``, "Register ring" and "Register map"), and the one-page
map in ``doc/ring_map.rst``.

Configuration reaches the core by the configuration transfer after a commit,
and status values come back by the status transfer (above). A multi-byte
status value is read from a snapshot that the read of its low byte takes, so
its bytes always belong to one value. From release 1.2 the status transfer
also carries the two clamp counts.

Clamp counts
------------

From release 1.2 the engine counts, for each pass of every frame, the samples
whose solved weight was above that pass's wmax and was replaced by it. The
counts let the ground tune WMAX_R and WMAX_A in flight. They are read on the
ring at 0x15 to 0x1A.

- Each lane's clamp stage gives a registered clamp flag. The flag is set on a
  valid beat when W_raw (step 5 of "Solver arithmetic") is above wmax, and is
  clear for a pass-through sample.
- Each pass adds its two lanes' flags into a 21-bit running count, which the
  frame-start mark clears as it reaches that pass's clamp stage. Flags and
  sum are two register stages, so the counter fits the clock period wherever
  its cells are placed.
- When the frame's last valid beat has passed the clamp stage, the running
  count is copied into a pending count. Each pass has room for two pending
  counts, because a next frame of 8 lines can end both passes while the sink
  still holds the last beats of the frame before.
- Both pending counts move to the held counts together, on the clk edge at
  which FRAMES counts the frame after its last output beat. The held counts
  therefore always belong to the last completed frame.
- The held counts travel with the other status values in the status
  transfer, whose bus grows by 42 bits, and a core reset clears them. The
  ring node keeps a 13-bit snapshot for each count, loaded by the read of its
  LO register.

A 1,024 by 1,024 frame has at most 1,046,528 solved samples a pass, which
21 bits hold, so a count cannot saturate. A 16-bit count would saturate on
most full-size frames (doc/design_review.rst, DR-11). The reference model
counts both passes of each frame (``clamp_counts`` and ``Engine.clamps`` in
``model/sva_model.py``). The exact rule, the solved samples at the frame's
edges and the outcome wherever a read, a status capture and a count update
can meet are given in the interface document (``doc/interface.rst``, "Clamp
counts").

MBIST
=====

``sva_bist`` runs March C- on all 18 macros at once:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0),
with solid backgrounds (all zeros or all ones), 10 operations for each of the
256 words, one operation per cycle: 2,560 cycles plus a few of pipeline,
against the limit of 6,000.

A BIST start is written to BIST_CTRL on the ring and reaches the core with the
next configuration transfer. The core accepts it only when the engine is idle:
no open frame in the framer, no frame in flight in the pipelines, both strips
empty and the output skid buffer empty. Otherwise the start is refused, the
sticky error BIST_REFUSED is set and nothing else changes, so neither stream
goes out of step. To run BIST during traffic, the host clears CTRL.ENABLE
(with a commit), reads STATUS until one read shows ENABLED 0 and IDLE 1, and
then writes the start. One status transfer carries both values, and a core
that holds ENABLE clear starts no frame, so the start then meets an idle
engine. If ERRORS.BIST_REFUSED is set instead of ``bist_done`` rising, the
host goes back to the first step.

While BIST runs, ``in_ready`` is low and no frame starts. ``bist_cycles``
counts core cycles from the cycle the core captures the start to the rise of
``bist_done``. ``bist_done`` stays high, and ``bist_fail`` shows whether any
macro failed, until the next accepted start or core reset. Both are low while
BIST runs. The 18-bit fail
map (bit i for line-buffer macro i = 2 bank + half, bits 10 + i for transpose
macro i = 4 strip + line) is read on the ring.

Each collar has a registered BIST command stage (ce, we, address, data
background), a registered compare of the read data against the expected
background and a sticky fail bit. The functional path through a collar is
combinational (an input mux and the read-data mux) and adds no stage.

Scan
====

Every flop is a scan flop, stitched after placement into 16 chains whose
lengths are within 10% of each other. The ring_clk flops head one chain, with
a lockup latch between them and the clk flops. Clock gates take ``scan_en``
on their test enable. In test mode (``test_mode`` high) each macro's ``ce`` is
held low, and the read data that the logic sees comes from a bypass register
in the collar, which captures the macro's write data (with the address,
``ce`` and ``we`` folded into it by XOR) on every clock. So the logic on both
sides of every macro is controllable and observable through scan. Scan
ports are declared in the RTL (``scan_out`` tied low there) and connected by
the flow.

Floorplan, clocking and power
=============================

The die is a 2:1 rectangle, long side east-west, at 54% utilization of the
core by cells and macros at the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macro area
     - 10 x 16.72 x 42.00 + 8 x 16.72 x 84.00 = 18,258 um2
   * - standard-cell area
     - from the first synthesis with scan flops (see runs/)
   * - core at 54%
     - (macro area + cell area) / 0.54, at 2:1

The macros stand in one row along the north of the core, 84 um tall: the five
line-buffer banks at the west (each bank a column of two 256x64 macros) and
the eight transpose macros at the east (strip A west of strip B). Columns are
mirrored in pairs so that pin edges face each other across channels of about
9 um, which hold the collars and the first level of the bank mux. The south
band holds the framer and range array over the input pins, the azimuth array
under the banks, and the transpose sequencer over the output pins. The ring
interface and BIST controller sit in the gap between the two macro groups,
next to the north pins. Signals route over the macros on M5 to M7, since the
macros block M1 to M4. Data enters at the south, goes up into the banks, down
into the azimuth array, across and up into the strips, and down again to the
output pins.

Clock tree: the macro clock pins hang on the register tree about 40 ps ahead
of the registers that launch their inputs, which the macro input setup slack
(over 200 ps) allows, so that the 50 ps hold on the macro inputs needs few
buffers. The tree itself is described under "Clock tree" below.

Power grid: M1 and M2 rails, M5 and M6 straps over the core and the macros
(whose supply pins are on M4), M7 straps every 10.8 um that join M6 to the
M8 mesh, and an M8 and M9 mesh over the whole die for power alone. The
block's supply pins are on M9. The
static drop is held to 3% per rail with 2.0 mW on each 256x64 and 3.0 mW on
each 256x128 macro added to the workload's power.

Clock tree
----------

The clock enters at the middle of the north edge. ``clk`` drives 12,514
flops (run 14), 11,715 of them behind 29 clock gates: the two solver arrays (about
4,000 flops each behind one gate), the framer, the line buffer, the
transpose units and the 18 collar bypass registers. The tree stage
(``flow/cts.tcl``) builds it as follows.

- The tree builder makes an H-tree for the gates and one for the 799
  ungated flops, and a tree below each gate. Its own latency balancing
  pads the trunk with chains of delay buffers up to its estimate of the
  latest branch. Those chains are taken out.
- The gates of branches over 200 flops become ``ICGx4`` (``ICGx1`` took 60
  ps into a branch root).
- A branch later than the ungated flops is fed from an earlier net of the
  tree through a ``BUFx12`` at that net, which drives the wire to its gate.
- Every branch is then padded to the latest branch mean with delay buffers
  at its own root: the gate's clock pin, and for the ungated flops the
  input of each leaf's driver, so that each buffer drives one input and
  takes the step that the balance counts (runs/clock_tree.rst, "Ungated
  leaves"). The latest branch is the range array, whose 4,000 flops sit five
  buffer levels below their gate.
- Each memory's clock pin is fed from a net of the tree through delay
  buffers and a ``BUFx12`` at that net, which drives the wire to a
  ``BUFx6f`` at the pin,
  40 ps ahead of the mean arrival at the registers that launch its inputs
  in the functional mode. The ECO stage sets each lead again on extracted
  parasitics, at SS and at FF, by the number of delay buffers, the tree
  level that feeds them and, last, the sizes of the buffers at the tap and
  at the pin.
- Each of these steps measures on legal positions: the stage legalizes
  every cell after each one (runs/clock_tree.rst, "Legal positions at the
  tree stage").

The scan chains follow the tree: inside each 20 um stretch of a chain's
column, the flops of one clock branch are chained together, so that most
shift paths start and end in one branch.

The tree is built to the figures below (slow corner, placement estimates,
commit 05e8e5d, ``reports/7_cts_tree.rpt``). The first routed runs, whose
builder padding stayed in, are given for comparison (run 2 of
runs/backend_eco.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Built to
     - First routed runs
   * - mean insertion at the registers of ``clk``
     - 398 ps
     - 491 ps
   * - latest register
     - 452 ps
     - 545 ps
   * - spread of all ``clk`` registers
     - 96 ps
     - 77 ps
   * - spread of the port flops
     - 57 ps
     - \-
   * - hold buffers, tree stage and global route
     - 2,214 and 16
     - 6,817 and 985

The insertion is about 100 ps above what a BUFx12 tree on M5 gives a block
of this size (about 300 ps): the two arrays each hang about 4,000 flops on
one gate, and that branch sets the target of every other. On the final
layout ``scripts/check_clock_tree.tcl`` holds every register of ``clk`` to
the limits in ``flow/backend.tcl``, which add to the tree stage's figures
the change from the tree stage to the final layout measured on run 3 of
runs/backend_eco.rst, whose tree is run 2's (latest register 8 ps earlier,
spread 13 ps wider at SS; at FF 0.60 times the SS insertion and 0.72 times
the SS spread), rounded up:

.. list-table::
   :header-rows: 1

   * - Limit
     - SS
     - FF
   * - latest register clock pin
     - 460 ps
     - 290 ps
   * - spread of the register clock pins
     - 110 ps
     - 80 ps
   * - memory clock lead
     - 15 to 65 ps
     - 15 to 65 ps

Outline at RTL freeze
---------------------

The outline follows from the synthesis of the frozen RTL (P = 10) by the rule
of ``flow/floorplan.tcl``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard-cell area A_c (synthesis with scan flops)
     - 8,626.2 um2
   * - macro area A_m
     - 18,258.2 um2
   * - core target A = (A_c + A_m) / 0.54
     - 49,786.0 um2
   * - core margin m (die edge to core)
     - 4.32 um (16 rows)
   * - die height H, from (2H - 2m)(H - 2m) = A, to whole rows of 0.27 um
     - (6m + sqrt(4m^2 + 8A)) / 4 = 164.27, rounded to 164.16 um
   * - die width W = 2H
     - 328.32 um
   * - die area
     - 328.32 x 164.16 = 53,897.0 um2
   * - core
     - 319.68 x 155.52 = 49,716.6 um2
   * - utilization at the floorplan
     - 26,884.5 / 49,716.6 = 54.08%

From the freeze on, ``flow/settings.tcl`` carries this outline as fixed
figures (``fixed_die_width``, ``fixed_die_height``), and the floorplan stage
stops when the utilization that it measures lies more than one point from
54%.

RTL freeze
----------

The RTL is frozen from commit bd28a04 on (the RTL of commit 1884d5b, which
the second routed run synthesizes). After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Release 1.2
-----------

Release 1.2 adds the two clamp counts ("Register ring", "Clamp counts") and
repairs the COMMIT read and the port outputs at a reset (doc/interface.rst,
"Staging and commit"; "Core reset" and "Ring reset" above). The ports, the
other registers and the data path stay as they are, and the six new
registers take addresses that read 0 in release 1.1. The plan of the release
was reviewed in the same way as the first plan (doc/design_review.rst,
"Release 1.2").

The layout of release 1.2 is built by the flow from synthesis, like every
release before it, and ``make signoff`` signs it off with
``signoff/sva.toml``. The clamp counts were first added as a functional ECO
on the release 1.1 layout. That patch and its scripts (``eco/``,
``mk/base.mk``, ``mk/eco.mk`` and ``signoff/sva_eco.toml``) are kept in the
tree but are outside the build and CI, and they run at commit 270ef78
(runs/eco_clamp_counts.rst).

The running count adds at most two hits a beat, so it is written as an
increment by 0, 1 or 2: bits 0 and 1 take the hits, each bit above flips
when the carry out of bit 1 meets a run of ones below it, that run comes
from the register alone through a prefix network, and the frame's first
beat selects last. A sum on the project's adder maps, with its two-bit
addend and ``first_q``, to one long chain of OR gates.

Sizing
======

The requirements estimate about 48,000 placed standard cells. P was set at
the first synthesis from a projection of the placed count toward that
figure, within 10 to 14, and the smallest P the plan allows (P = 10) gave
61,100 synthesized cells (67,800 at P = 12, runs/sizing.rst). The estimate
left out two groups that the RTL needs:

- the operands that every lane carries down its pipeline beside the divider,
- the 1,664 scan bypass flops of the memory collars with their muxes.

The planned size at P = 10 is therefore the measured one: about 61,100
synthesized cells, plus placement repair, the clock tree and hold buffers.
Each routed run records its placed count in runs/. The ``cells`` limit in
signoff/sva.limits.toml (96,000) is a ceiling that the size check reads
(synthesized cells at most 1.5 times it), not the planned size.

Verification plan
=================

The testbench (``tb/``) is self-checking against the model's vectors
(``tests/cases/``) and runs at the full size. Sign-off takes at most 12
runs, so a run may name two tests (``+test=ring,commit_copying``). The
tests:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - N = 2, S = L = 1,024 workload with the sink always ready, between two
       short frames of the same width; prints the frame period of the
       full-size frame and gives the activity for power; both clamp counts of
       every frame read while they are held, those of the full-size frame
       above 65,535
   * - ``test=n1``
     - N = 1 at S = 32 and S = 512 against the model (bank collisions at line
       ends); clamp counts of the last frame
   * - ``test=stalls``
     - random one-cycle and long ``out_ready`` stalls and random ``in_valid``
       gaps; clamp counts of the last frame
   * - ``test=reconfig``
     - back-to-back frames with different S, L, N and wmax, committed
       mid-frame; then six back-to-back frames with their own WMAX_R, WMAX_A
       and bypass bits, each frame's clamp counts read between FRAMES_LO
       reads: many clamps, none, weights exactly equal to wmax (none
       counted) and one step above it (every solved sample counted), a
       bypassed pass, wmax 0 and 0xFFFF
   * - ``test=drain``
     - one frame, then an idle source; every output beat checked; then three
       frames of 1,024 by 8, with every clamp count register read during the
       last frame's flush, its last strip and with its last beat held at the
       port, all returning the counts of the frame before; the same frames
       with each one's last beat held until the next one's input and flush
       are done (two pending counts a pass), then each frame's own counts in
       turn
   * - ``test=core_reset``
     - core reset alone mid-traffic at its minimum length, a beat offered in
       the first cycle after it, realignment at ``in_eot``; a core reset
       halfway through a frame with a CLAMP_R_LO read in the first ring cycle
       after it (the counts from before, MID and HI from its snapshot), then
       0 after the first status capture and the counts of the next frame
   * - ``test=reset_edge`` (run after ``test=core_reset``)
     - ``in_ready``, ``out_valid``, ``bist_done`` and ``bist_fail`` low from
       just after the second clk edge of a core reset with both streams open
       and after a finished BIST, so no handshake completes at the third edge;
       ``ring_out_valid`` low from just after the second ring_clk edge of a
       ring reset with a beat in every cycle
   * - ``test=ring_reset``
     - ring reset alone mid-frame and mid-ring-frame, a retried access, the
       status bit; a ring reset halfway through a frame with a CLAMP_R_LO read
       in the first cycle that the node takes (0 or the held count, MID and
       HI from the same status), MID and HI before any LO read (0), then the
       held counts and those of the frame; eight ring resets with clk
       stopped, each reading 0 or the held count and at least one 0
   * - ``test=both_resets``
     - both resets together from a random state, and in each cycle of a
       transfer between clocks
   * - ``test=ring``
     - ring reads, writes, snapshots and forwarding to other hops; the clamp
       count registers at rest, a frame of 1,024 by 136 at wmax 0 (counts
       above 65,535), LO, MID and HI read in order and out of order across
       the update to a frame with counts below 256, writes ignored, separate
       snapshots of the two counts and FRAMES; clk stopped 0 to 99 cycles
       after a frame's last output beat, with CLAMP_R_LO and FRAMES_LO from
       one status word at each step; after two more frames, clk stepped one
       edge at a time until FRAMES_LO turns over, with FRAMES_LO and the six
       count registers from one status word at each edge
   * - ``test=commit_copying`` (run after ``test=ring``)
     - COMMIT read back to back after one commit, two commits three ring
       cycles apart and a BIST start: COPYING set from the first read until
       the core holds the set, the copy ended within 8 ring cycles, the held
       commit read as 03 then 02, never PENDING without COPYING
   * - ``test=bist``
     - BIST pass, a stuck bit injected through the macro model (fail map), a
       start during a frame refused, BIST after idling; a start during a
       frame of 1,024 by 8 and one after its last input beat, both refused,
       leave the held clamp counts unchanged, the frame then publishes its
       own, and a BIST run changes no count
   * - ``test=framing``
     - short and long frames and wrong ``in_eol`` against the counts; clamp
       counts of the last frame
   * - ``test=scan``
     - ``test_mode`` and ``scan_en`` at RTL: shift and capture through the
       collar bypass, BIST and a frame in test mode, no memory enable or write
       while in test mode, then a functional frame and BIST again; a directed
       lane vector that needs the range lane's rounding carry; clamp counts of
       the functional frame
   * - ``make clamp-full-frame``
     - outside CI: a 1,024 by 1,024 frame at a small wmax whose clamp counts
       exceed 65,535, against the model; recorded in runs/

Unit interfaces
===============

The units meet at the signals below. Types come from ``sva_pkg``
(``frame_config_t``, ``beat_tag_t``). Every unit of the core domain takes
``clk``, ``rst`` (the synchronized core reset, active high) and ``scan_en``
(test enable of its clock gates). The lockstep units take ``advance`` and gate
their pipeline registers with ``sva_clock_gate`` enabled by ``advance | rst``.

Top-level instances of ``sva``: ``u_sync_rst``, ``u_sync_ring_rst``,
``u_framer``, ``u_range``, ``u_linebuf``, ``u_azimuth``, ``u_transpose``,
``u_ring``, ``u_bist``.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``u_framer`` to ``u_range``
     - ``g``, ``a``, ``b`` (2 lanes x 32 bits each), ``pass`` (2 lanes: edge
       or bypass), ``wmax`` (16), ``tag``; registered, loaded on advance
   * - ``u_framer`` to all lockstep units
     - ``slot_config`` (4 x ``frame_config_t``)
   * - ``u_range`` to ``u_linebuf``
     - ``y`` (64), ``tag`` (aligned with ``y``), ``ahead_tag`` (the beat that
       ``y`` will hold after the next advance)
   * - ``u_linebuf`` to ``u_azimuth``
     - ``g``, ``a``, ``b``, ``pass``, ``wmax``, ``tag`` (azimuth line j and
       beat); registered, loaded on advance
   * - ``u_azimuth`` to ``u_transpose``
     - ``y``, ``tag``, ``ahead_tag``
   * - ``u_transpose`` to lockstep units
     - ``advance`` (registered)
   * - ``u_transpose`` to ``u_framer``
     - ``frame_done`` (pulse on the last output beat of a frame)
   * - ``u_transpose`` to ``u_range``, ``u_azimuth``
     - ``clamp_publish`` (``frame_done``)
   * - ``u_range``, ``u_azimuth`` to ``u_ring``
     - ``clamp_count`` (21), the oldest pending count, free after ``rst``
       until a frame's pass ends
   * - ``u_framer`` to ``u_bist``
     - ``engine_idle``: no open frame in the framer and no frame in flight
   * - ``u_framer`` to ``u_ring``
     - ``error_eol``, ``error_short``, ``error_long`` (pulses), ``frame_open``
   * - ``u_linebuf``, ``u_transpose`` to ``u_bist``
     - functional macro ports: ``ce``, ``we``, address (8), write data, read
       data, one set per macro (10 of 64 bits, 8 of 128 bits)
   * - ``u_ring`` to core units
     - ``config_valid`` and ``held_config`` (the core's copy), ``commit_seen``
       (pulse, clears errors), ``bist_request`` (pulse)
   * - ``u_bist`` to ``u_framer``, ``u_ring``
     - ``bist_running``, ``bist_done``, ``bist_fail``, ``fail_map`` (18),
       ``bist_refused`` (pulse)

The framer starts no frame in a cycle in which ``bist_request`` or
``bist_running`` is high, so a BIST start accepted on ``engine_idle`` never
meets a frame start.

Crossing registers carry fixed names, because the constraints find them by
name: in ``u_ring``, ``config_bus_q`` (ring domain, no reset),
``config_ack_q``, ``status_ack_q`` and ``status_capture_q`` on the ring side,
``config_request_q``, ``status_bus_q`` (no reset), ``status_request_q`` and
``held_config_q`` on the core side, and the synchronizers
``u_sync_config_request``, ``u_sync_status_request`` (ring side),
``u_sync_config_ack``, ``u_sync_status_ack`` and ``u_sync_update`` (core
side). The BIST select is ``u_bist.select_q``. The macros are
``u_bist.g_linebuf[i].u_collar...u_ram`` and
``u_bist.g_transpose[i].u_collar...u_ram``.
