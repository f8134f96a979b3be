=====================
SVA engine: interface
=====================

This document gives what is seen at the ports and the registers of ``sva``:
the ports, the stream and ring protocols, the register map, and the outcome
wherever two requests meet on one address or resource. It is complete enough
to verify the block from.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``in_valid``
     - in
     - 1
     - clk
     - south
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - south
     - engine can take a beat (registered)
   * - ``in_eol``
     - in
     - 1
     - clk
     - south
     - last beat of a line
   * - ``in_eot``
     - in
     - 1
     - clk
     - south
     - last beat of the frame
   * - ``in_data``
     - in
     - 64
     - clk
     - south
     - two samples, earlier in bits 31:0
   * - ``out_valid``
     - out
     - 1
     - clk
     - south
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - south
     - sink can take a beat (registered on entry)
   * - ``out_eol``
     - out
     - 1
     - clk
     - south
     - last beat of a strip
   * - ``out_eot``
     - out
     - 1
     - clk
     - south
     - last beat of a tile
   * - ``out_data``
     - out
     - 64
     - clk
     - south
     - two samples of one column, lower line in bits 31:0
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz, asynchronous to clk
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - ring beat valid
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - north
     - first beat of a ring frame
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - north
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - forwarded beat valid
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - north
     - forwarded first beat
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - north
     - forwarded beat
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - north
     - scan chain outputs (tied low in the RTL, connected by the flow)
   * - ``bist_done``
     - out
     - 1
     - clk
     - north
     - March C- finished
   * - ``bist_fail``
     - out
     - 1
     - clk
     - north
     - some macro failed (valid with ``bist_done``)

Port timing against the mean clock arrival at the registers: the stream ports
have 355 ps of input delay and 400 ps of output delay against clk, the ring
ports 5 ns both ways against ring_clk, and the other pins half a period of
their mode's clock.

South edge pin order
--------------------

Both streams connect to the fabric's hardened port, so the south edge follows
its pin order exactly, west to east: ``in_valid``, ``in_ready``, ``in_eol``,
``in_eot``, ``in_data[0]`` to ``in_data[63]``, ``out_data[63]`` to
``out_data[0]``, ``out_eot``, ``out_eol``, ``out_ready``, ``out_valid``. These
136 pins are on M5 at a pitch of 0.960 um, centred on the edge. All other pins
are on the north edge.

Streams
=======

Both streams are valid/ready: a beat moves in a cycle in which valid and ready
are both high. Valid must not wait for ready, and a beat once offered stays
until taken.

Input. Lines of S/2 beats in order of sample index, L lines a frame. The
source sets ``in_eol`` on the last beat of each line and ``in_eot`` on the last
beat of the frame (together with ``in_eol``). The engine counts by its
configuration and uses the flags as described in the specification: a
mismatched ``in_eol`` only sets EOL_MISMATCH, a frame ended early by ``in_eot``
is padded with zero samples (SHORT_FRAME), and beats beyond the count are
dropped up to the next ``in_eot`` (LONG_FRAME).

Output. A frame is sent as L/4 strips, each of S/32 tiles of 64 beats, in
order. Beat b of a tile holds column 32 t + b/2 of the strip, with lines 0 and
1 of the strip for even b and lines 2 and 3 for odd b, the lower line in bits
31:0. ``out_eot`` is set on beat 63 of every tile and ``out_eol`` on the last
beat of every strip. The output carries no frame marker; the sink counts
strips by the configuration it set.

Register ring
=============

The ring is 8 bits wide on ring_clk. A ring frame is three beats: hop count,
command, data. ``ring_in_frame`` is set on the hop-count beat, and
``ring_in_valid`` marks each beat; beats of a frame may be separated by idle
cycles. The node forwards every valid beat one cycle later on the
``ring_out_*`` ports, with the hop count decremented by one (modulo 256).

The node that receives hop count 0 executes the frame: command bit 7 set
writes the data byte to the register at address bits 6:0; bit 7 clear reads
that register and forwards the register's value in place of the data byte.
The two engines of a payload are told apart by their position on the ring.

A frame is discarded (not executed) when a new ``ring_in_frame`` arrives
before its data beat, or when the node is reset before its data beat; the node
forwards nothing while in reset and, after a reset, drops beats until the next
``ring_in_frame``. A host therefore detects a frame that does not come back,
and retries it.

Register map
============

Unused addresses (0x0F and 0x1B to 0x7F) read 0 and ignore writes, and so
do the read-only registers. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x5A
     - identification
   * - 0x01
     - CTRL
     - RW
     - 0x08
     - bit 0 ENABLE, bit 1 BYPASS_RANGE, bit 2 BYPASS_AZIMUTH, bit 3 N_IS_2
       (0: N = 1, 1: N = 2)
   * - 0x02, 0x03
     - S_LO, S_HI
     - RW
     - 0x00, 0x04
     - samples per line, 16 bits (1,024)
   * - 0x04, 0x05
     - L_LO, L_HI
     - RW
     - 0x00, 0x04
     - lines per frame, 16 bits (1,024)
   * - 0x06, 0x07
     - WMAX_R_LO, WMAX_R_HI
     - RW
     - 0x00, 0x80
     - range wmax, unsigned fraction of 2^16 (0.5)
   * - 0x08, 0x09
     - WMAX_A_LO, WMAX_A_HI
     - RW
     - 0x00, 0x80
     - azimuth wmax (0.5)
   * - 0x0A
     - COMMIT
     - RW
     - 0x00
     - write: bit 0 COMMIT; read: bit 0 PENDING (a held commit waits for the
       copy in progress, never set without COPYING), bit 1 COPYING (a
       configuration transfer, after a commit, a BIST start or a core reset,
       is in progress)
   * - 0x0B
     - STATUS
     - R
     - 0x02
     - bit 0 CONFIGURED (core holds a copy), bit 1 RING_RESET (set by every
       ring reset, power-up included, cleared by an accepted commit), bit 2 REJECTED (last commit had
       an illegal S or L), bit 3 IDLE (engine idle), bit 4 ENABLED (core's copy
       has ENABLE)
   * - 0x0C
     - ERRORS
     - R
     - 0x00
     - sticky in the core, cleared by an accepted commit and by a core reset:
       bit 0 EOL_MISMATCH, bit 1 SHORT_FRAME, bit 2 LONG_FRAME, bit 3
       BIST_REFUSED
   * - 0x0D, 0x0E
     - FRAMES_LO, FRAMES_HI
     - R
     - 0x00
     - frames completed at the output since the core reset, 16 bits, wraps
   * - 0x10
     - BIST_CTRL
     - W
     -
     - bit 0 START
   * - 0x11
     - BIST_STATUS
     - R
     - 0x00
     - bit 0 DONE, bit 1 FAIL, bit 2 RUNNING
   * - 0x12, 0x13, 0x14
     - FAIL_MAP_0 to FAIL_MAP_2
     - R
     - 0x00
     - fail map bits 7:0, 15:8 and 17:16: bit 2 bank + half for the line
       buffer, bit 10 + 4 strip + line for the transpose
   * - 0x15, 0x16, 0x17
     - CLAMP_R_LO, CLAMP_R_MID, CLAMP_R_HI
     - R
     - 0x00
     - range clamp count of the last completed frame, 21 bits, in bits 7:0,
       15:8 and 20:16 (HI bits 4:0, bits 7:5 read 0)
   * - 0x18, 0x19, 0x1A
     - CLAMP_A_LO, CLAMP_A_MID, CLAMP_A_HI
     - R
     - 0x00
     - azimuth clamp count of the last completed frame, laid out as the range
       count

Staging and commit. Writes to CTRL, S, L and the wmax registers change only
the staging registers. A write of 1 to COMMIT checks the staged S and L: S
must be a multiple of 32 from 32 to 1,024 and L a multiple of 4 from 8 to
1,024. If they are legal and no configuration copy is in progress, the staged
set is loaded into the committed set, STATUS.REJECTED and STATUS.RING_RESET
are cleared and a copy to the core starts. If a copy is in progress, the
commit is held (COMMIT.PENDING) and is carried out, from the staging registers
as they are then, when the copy ends. A held commit checks S and L when it is
carried out. An illegal S or L sets STATUS.REJECTED and changes nothing else.

A copy is in progress from the ring cycle after the accepted commit (or BIST
start) until the core has taken it and the handshake has ended, so COPYING
reads 1 over that whole interval, including the ring cycle in which a held
commit is carried out. The core holds the copy within 5 ring cycles of the
commit's data beat, and the copy ends within 8, with the core out of reset
and past its 48-cycle hold. A host that reads COPYING as 0 after a commit can
rely on the core holding the new set.

The core takes a copy at its next frame start; the frame in progress keeps
its own values. A copy that comes from a commit clears the core's sticky
errors. After every core reset the core is sent the committed set.

Status values come from the core by the status handshake, at most 9 ring
cycles (90 ns) old at the rated clocks. A read of FRAMES_LO takes a snapshot of the 16-bit count and
FRAMES_HI returns the snapshot; a read of FAIL_MAP_0 likewise takes a snapshot
of the 18-bit map for FAIL_MAP_1 and FAIL_MAP_2. BIST_STATUS and the fail map
are the core's, valid once DONE is set. The clamp counts are read the same
way, each with its own snapshot (see "Clamp counts").

Clamp counts
============

The engine counts, for each pass of every frame, the samples whose solved
weight was above that pass's wmax and was therefore replaced by it. The host
reads the two counts to tune WMAX_R and WMAX_A in flight. A count is 21 bits
wide, which holds every sample of the largest frame, so it cannot saturate or
wrap.

Counting rule
-------------

A sample counts once in a pass when the pass solves it and its scaled weight
W_raw (step 5 of the solver arithmetic, doc/plan.rst, "Solver arithmetic") is
strictly greater than the frame's wmax for that pass. W_raw is the weight
before the clamp. Its saturation at 1 does not change the outcome, because
wmax is at most 0xFFFF / 2^16 and so below 1. A counted sample always leaves
the pass with W = wmax.

These samples do not count:

- a sample whose W_raw equals wmax exactly
- a sample whose weight is 0 because s = 0 or because the numerator is zero
  or negative (the clamp at 0)
- a sample that passes unchanged because a neighbour lies outside the line or
  the frame
- every sample of a pass that the frame's configuration bypasses, so a
  bypassed pass counts 0

With wmax = 0 every solved sample whose W_raw is 1 or more counts.

A pass solves these samples of a frame of L lines of S samples, and no
others:

.. list-table::
   :header-rows: 1

   * - Pass
     - Solved samples
     - Largest count
   * - range
     - samples k = N to S - N - 1 of every line
     - L (S - 2N)
   * - azimuth
     - every sample of lines j = N to L - N - 1
     - S (L - 2N)

A frame of 1,024 by 1,024 therefore counts at most 1,046,528 samples a pass
(N = 1), against 2,097,151 for 21 bits. In the range pass with N = 1, lane 0
of a line's first beat and lane 1 of its last beat are not solved. With
N = 2 neither lane of those two beats is.

The azimuth pass works on the output of the range pass, so its count depends
on the range results. The range count depends on the input alone. Only valid
beats count. The empty beats that the framer sends when it has no beat, and
the flush positions, do not count. The zero beats that pad a short frame are
valid beats of the frame and are solved like any other (a zero sample cannot
count itself, since its numerator is 0, but it is a neighbour of others).
Beats dropped after a long frame belong to no frame. Each frame counts with
its own wmax and bypass bits, so a commit during a frame changes the counts
from the next frame on.

The reference model gives both counts of a frame
(``model/sva_model.py``, ``clamp_counts``), and the RTL must match it on
every frame.

When the counts change
----------------------

- Each pass keeps a running count. The frame-start mark clears it as it
  reaches that pass's clamp stage, and each valid beat then adds the flags
  of its two lanes.
- When the frame's last valid beat has passed the clamp stage, the running
  count is copied into that pass's pending count.
- Both pending counts are copied into the held counts together, on the clk
  edge at which FRAMES counts the frame. That is the edge after the handshake
  of the frame's last output beat (beat 63 of the last tile of the last strip,
  with ``out_eol`` and ``out_eot``).

The held counts always belong to one frame, the last one that completed at the
output since the core reset, and do not pair the range count of one frame with
the azimuth count of another. FRAMES and both held counts are loaded and
captured together in one status transfer, so every status capture brings the
frame count and the two counts of the same frame. A read returns the new
counts once a status transfer has run after that edge, within the status
age given under "Staging and commit", as for the other core values. Until then, and through the whole
of a frame including its flush and its last strip, reads return the counts of
the frame before it, or 0 when no frame has completed since the core reset.

A pending count must be kept until the held counts take it. When the next
frame has 8 lines, both of its passes can end while the sink still holds the
last beats of this frame (``out_ready`` low), because the next frame's lines
4 to 7 all fit into the free transpose strip. Each pass therefore keeps room
for two pending counts. The older is published at this frame's last output
beat and the younger at the next frame's. A third frame cannot end a pass
before then, because the transpose stops the pipeline once the next frame's
second strip is full.

Resets and BIST
---------------

The running, pending and held counts are core values. A core reset clears all
of them, and the counts read 0 from the first status capture after the reset
until a frame completes. A frame cut by the reset publishes nothing.

A ring reset alone leaves the core's counts as they are. The ring's copy reads
0 from the reset until the first status capture after it, which brings the
held counts back, like the other core values. The snapshots (below) are ring
registers and a ring reset clears them.

A BIST start while a frame is open or in flight is refused (doc/plan.rst,
"MBIST"). The refused start changes no count, and the frame runs on and
publishes its counts as usual. A start after a frame's last input beat, while
its flush and last strip are still running, is refused in the same way. No
frame is ever discarded. A BIST run itself changes no count, so after it the
counts of the last frame before it are still read.

Reading a count
---------------

Each count is read low byte first. The read of CLAMP_R_LO returns bits 7:0 of
the range count and, in the same ring cycle, stores bits 20:8 in the range
snapshot. CLAMP_R_MID then returns snapshot bits 7:0 (count bits 15:8) and
CLAMP_R_HI returns snapshot bits 12:8 (count bits 20:16) in bits 4:0, with
bits 7:5 zero. CLAMP_A_LO, CLAMP_A_MID and CLAMP_A_HI work the same way with
the azimuth snapshot. This is the rule of FRAMES_LO and FRAMES_HI. The two
snapshots are separate from each other and from those of FRAMES and the fail
map, and only a read of the LO register of their own count loads them.
Reading MID or HI does not change a snapshot, and a write to any of the six
addresses is ignored and takes no snapshot.

The range and azimuth counts are read in separate ring frames, so a status
capture can fall between them. To read the two counts of one frame, the host
reads FRAMES_LO before and after the six count registers. If both reads agree,
the counts belong to the frame that FRAMES names, because FRAMES and the
counts change in one status transfer. This holds unless 256 frames complete
between the two reads.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write to a staging register during a frame
     - only staging changes; frames are unaffected
   * - commit during a frame
     - the frame in progress keeps its values; the next frame that starts
       after the core holds the copy uses the new set. A frame starts when the
       framer takes its first beat, which can be later than that beat's
       acceptance at the port while the skid buffer waits on an advance
   * - commit while a copy is in progress
     - held as COMMIT.PENDING and carried out when the copy ends, with the
       staging registers as they are then
   * - two commits before a frame starts
     - the later one wins
   * - BIST start during a frame, or with any frame in flight
     - refused; ERRORS.BIST_REFUSED set; streams unaffected
   * - BIST start while idle
     - March C- runs; ``in_ready`` low until ``bist_done``
   * - BIST start while BIST runs
     - ignored
   * - commit while BIST runs
     - the copy is taken; it applies from the next frame after BIST
   * - commit and BIST start carried by one transfer
     - ERRORS is cleared first, so a refused start leaves BIST_REFUSED set
   * - core or ring reset during a BIST start's transfer
     - the start runs once after the reset or is lost; which is free
   * - core reset during a ring frame
     - the ring frame is executed as usual. A status read returns the values
       captured before the reset until the first status capture after it,
       within 9 ring cycles of the end of the 48-cycle hold
   * - core reset during a configuration or status handshake
     - the ring completes its side; the core starts again only after it has
       seen the acknowledge low, and is then sent the committed set
   * - ring reset during a ring frame
     - the frame is discarded and not forwarded further; the host retries
   * - ring reset during a configuration handshake
     - the core holds either the copy on the bus or, if it had not yet seen
       the acknowledge, is served the default set after the reset
   * - ring reset during a status handshake
     - the core's request is served again after the reset
   * - both resets together
     - both domains reset; the core is served the default set (ENABLE clear)
   * - read and write to one macro in one cycle
     - cannot occur: even and odd beats use different macros, and an RTL
       assertion checks it
   * - in_eot early, late or missing
     - padding or dropping as above; the engine is back in step at the next
       ``in_eot``
   * - read of a clamp count during the flush or the last strip of a frame
     - returns the count of the frame completed before it (0 if none since
       the core reset)
   * - LO read executed in the ring cycle in which the ring captures a
       status transfer with new counts
     - the read returns bits 7:0 of the count before the capture and stores
       bits 20:8 of that same count in the snapshot. The new count is read
       from the next ring cycle on
   * - MID or HI read before any LO read of that count since the ring reset
     - returns 0, the reset value of the snapshot
   * - status capture with new counts between a LO read and the MID and HI
       reads
     - MID and HI return the snapshot of the LO read, so the three bytes
       belong to one count. The next LO read returns the new count
   * - MID and HI read more than once, or HI before MID
     - each read returns the same snapshot
   * - LO read of one count between the LO and MID reads of the other
     - no effect, because each count has its own snapshot
   * - core reset between a LO read and the MID and HI reads
     - the snapshot is kept, because it is a ring register. LO reads 0 from
       the first status capture after the reset
   * - ring reset between a LO read and the MID and HI reads
     - the snapshot is cleared and MID and HI read 0
   * - status transfer loaded in the clk cycle in which the held counts and
       FRAMES change
     - order free. The transfer carries the old values of all three or the
       new values of all three, never a mix
   * - held counts updated in the same clk cycle as a pass copies its
       running count into a pending count
     - the held counts take the counts of the frame whose last output beat
       left, and the newly copied count stays pending until its own frame
       completes
   * - next frame of 8 lines ends both passes while the sink holds the last
       beats of a frame
     - the held counts take this frame's counts at its last output beat and
       the next frame's counts at the next frame's last output beat
   * - BIST start during a frame, or after its last input beat while it
       drains
     - refused with ERRORS.BIST_REFUSED. No count changes, and the frame
       publishes its counts at its last output beat
   * - core reset during a frame, its flush or its last strip
     - the frame publishes nothing, and the counts read 0 from the first
       status capture after the reset
   * - commit of a new wmax or bypass bit during a frame
     - the frame counts with its own values, and the new values apply from
       the next frame that starts with the copy
   * - write to a clamp count register
     - ignored, and no snapshot is taken
