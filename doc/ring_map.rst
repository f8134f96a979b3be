====================
SVA engine: ring map
====================

``sva`` is one node of the payload's 8-bit register ring. Every register of
the engine sits behind that node, so all of them are reached with the same
hop count, which is the block's position p on the ring (the number of nodes
between the host and ``sva``, 0 for the first node after the host). Each node
decrements the hop beat by one as it forwards it, and the node that receives
hop count 0 executes the frame. The protocol itself is given in the interface
document (``doc/interface.rst``, "Register ring").

.. list-table::
   :header-rows: 1

   * - Beat
     - ``ring_in_frame``
     - Content
   * - 1
     - 1
     - hop count p
   * - 2
     - 0
     - command: bit 7 set for a write, clear for a read, bits 6:0 the address
   * - 3
     - 0
     - data: the byte to write, or for a read any byte, which the node
       replaces with the register's value as it forwards it

A write to address A is therefore the command byte 0x80 + A and a read is A.

Registers
=========

Reset is the ring reset (``ring_rst_n``). Addresses 0x0F and 0x1B to 0x7F
are unused, read 0 and ignore writes, and so do reserved bits. The "Kept in"
column says whether a value lives in the ring node (``ring_clk``) or comes
from the core (``clk``) through the status transfer. Core values read 0 after
a ring reset until the first status capture.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Width
     - Kept in
     - Contents
   * - 0x00
     - ID
     - R
     - 0x5A
     - 8
     - ring
     - identification, constant
   * - 0x01
     - CTRL
     - RW
     - 0x08
     - 4 (bits 3:0)
     - ring
     - staged control bits (below)
   * - 0x02, 0x03
     - S_LO, S_HI
     - RW
     - 0x00, 0x04
     - 16
     - ring
     - staged samples per line S (1,024)
   * - 0x04, 0x05
     - L_LO, L_HI
     - RW
     - 0x00, 0x04
     - 16
     - ring
     - staged lines per frame L (1,024)
   * - 0x06, 0x07
     - WMAX_R_LO, WMAX_R_HI
     - RW
     - 0x00, 0x80
     - 16
     - ring
     - staged range wmax, unsigned fraction of 2^16 (0.5)
   * - 0x08, 0x09
     - WMAX_A_LO, WMAX_A_HI
     - RW
     - 0x00, 0x80
     - 16
     - ring
     - staged azimuth wmax (0.5)
   * - 0x0A
     - COMMIT
     - W bit 0, R bits 1:0
     - 0x00
     - 2
     - ring
     - commit request, commit state (below)
   * - 0x0B
     - STATUS
     - R
     - 0x02
     - 5
     - ring (bits 2:1), core (bits 0, 3, 4)
     - engine state (below)
   * - 0x0C
     - ERRORS
     - R
     - 0x00
     - 4
     - core
     - sticky errors (below)
   * - 0x0D
     - FRAMES_LO
     - R
     - 0x00
     - 8
     - core
     - frame count bits 7:0; the read takes the snapshot for FRAMES_HI
   * - 0x0E
     - FRAMES_HI
     - R
     - 0x00
     - 8
     - ring (snapshot)
     - frame count bits 15:8 as of the last FRAMES_LO read
   * - 0x10
     - BIST_CTRL
     - W (reads 0)
     - none
     - 1
     - ring
     - bit 0 START
   * - 0x11
     - BIST_STATUS
     - R
     - 0x00
     - 3
     - core
     - BIST state (below)
   * - 0x12
     - FAIL_MAP_0
     - R
     - 0x00
     - 8
     - core
     - fail map bits 7:0; the read takes the snapshot for FAIL_MAP_1 and 2
   * - 0x13
     - FAIL_MAP_1
     - R
     - 0x00
     - 8
     - ring (snapshot)
     - fail map bits 15:8 as of the last FAIL_MAP_0 read
   * - 0x14
     - FAIL_MAP_2
     - R
     - 0x00
     - 2 (bits 1:0)
     - ring (snapshot)
     - fail map bits 17:16 as of the last FAIL_MAP_0 read
   * - 0x15
     - CLAMP_R_LO
     - R
     - 0x00
     - 8
     - core
     - range clamp count bits 7:0; the read takes the snapshot for
       CLAMP_R_MID and CLAMP_R_HI
   * - 0x16
     - CLAMP_R_MID
     - R
     - 0x00
     - 8
     - ring (snapshot)
     - range clamp count bits 15:8 as of the last CLAMP_R_LO read
   * - 0x17
     - CLAMP_R_HI
     - R
     - 0x00
     - 5 (bits 4:0)
     - ring (snapshot)
     - range clamp count bits 20:16 as of the last CLAMP_R_LO read
   * - 0x18
     - CLAMP_A_LO
     - R
     - 0x00
     - 8
     - core
     - azimuth clamp count bits 7:0; the read takes the snapshot for
       CLAMP_A_MID and CLAMP_A_HI
   * - 0x19
     - CLAMP_A_MID
     - R
     - 0x00
     - 8
     - ring (snapshot)
     - azimuth clamp count bits 15:8 as of the last CLAMP_A_LO read
   * - 0x1A
     - CLAMP_A_HI
     - R
     - 0x00
     - 5 (bits 4:0)
     - ring (snapshot)
     - azimuth clamp count bits 20:16 as of the last CLAMP_A_LO read

CTRL, S, L and both wmax registers read back the staged values. The values
that the core runs with are not readable, apart from STATUS.ENABLED.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Field
     - Reset
     - Meaning
   * - CTRL
     - 0
     - ENABLE
     - 0
     - the framer starts frames
   * - CTRL
     - 1
     - BYPASS_RANGE
     - 0
     - range pass outputs g
   * - CTRL
     - 2
     - BYPASS_AZIMUTH
     - 0
     - azimuth pass outputs g
   * - CTRL
     - 3
     - N_IS_2
     - 1
     - oversampling N = 2 (0: N = 1)
   * - COMMIT, write
     - 0
     - COMMIT
     - \-
     - 1 checks the staged S and L and loads the committed set
   * - COMMIT, read
     - 0
     - PENDING
     - 0
     - a held commit waits for the copy in progress, never set without
       COPYING
   * - COMMIT, read
     - 1
     - COPYING
     - 0
     - a configuration transfer (after a commit, a BIST start or a core
       reset) is in progress
   * - STATUS
     - 0
     - CONFIGURED
     - 0
     - the core holds a copy
   * - STATUS
     - 1
     - RING_RESET
     - 1
     - set by a ring reset, cleared by an accepted commit
   * - STATUS
     - 2
     - REJECTED
     - 0
     - the last commit found an illegal S or L
   * - STATUS
     - 3
     - IDLE
     - 0
     - no open frame and no frame in flight
   * - STATUS
     - 4
     - ENABLED
     - 0
     - the core's copy has ENABLE set
   * - ERRORS
     - 0
     - EOL_MISMATCH
     - 0
     - ``in_eol`` disagreed with the line count
   * - ERRORS
     - 1
     - SHORT_FRAME
     - 0
     - ``in_eot`` came early, the frame was padded
   * - ERRORS
     - 2
     - LONG_FRAME
     - 0
     - no ``in_eot`` on the last beat, beats dropped
   * - ERRORS
     - 3
     - BIST_REFUSED
     - 0
     - a BIST start came while a frame was in flight
   * - BIST_STATUS
     - 0
     - DONE
     - 0
     - March C- finished (same as ``bist_done``)
   * - BIST_STATUS
     - 1
     - FAIL
     - 0
     - some macro failed (same as ``bist_fail``), valid with DONE
   * - BIST_STATUS
     - 2
     - RUNNING
     - 0
     - March C- is running

Commit and snapshots
--------------------

A write of 1 to COMMIT is accepted when S is a multiple of 32 from 32 to
1,024 and L a multiple of 4 from 8 to 1,024. An accepted commit clears
REJECTED and RING_RESET and starts a copy to the core, which uses it from its
next frame start and clears ERRORS when it takes the copy (a core reset
clears them too). A commit that
meets a copy in progress waits as PENDING and then takes the staging
registers as they are when the copy ends. A read of FRAMES_LO, FAIL_MAP_0,
CLAMP_R_LO or CLAMP_A_LO returns the low byte of the status value and freezes
the rest of that same value for the following reads of the higher bytes, so
multi-byte values are read low byte first. Each of the four values has its
own snapshot. The age of core values is given in doc/interface.rst,
"Staging and commit".

Clamp counts
------------

CLAMP_R and CLAMP_A count the samples of the last completed frame whose
solved weight was above WMAX_R or WMAX_A and was replaced by it, one count
for each pass. A weight equal to wmax, a weight of 0 and a sample that the
pass leaves unchanged (edge, s = 0 or bypass) do not count. Both counts change
together when a frame's last output beat leaves, on the same clk edge as
FRAMES, so during a frame's flush and last strip they still show the frame
before it. A core reset clears them. The counting rule, the solved samples at
the frame's edges and the timing are given in the interface document
(``doc/interface.rst``, "Clamp counts").

BIST
====

A write of 1 to BIST_CTRL.START reaches the core with the next configuration
transfer. The core starts March C- on all 18 macros when the engine is idle,
and otherwise refuses the start and sets ERRORS.BIST_REFUSED. A start while
BIST runs is ignored. RUNNING is set while the test runs and ``in_ready`` is
low. DONE, FAIL and the fail map then hold until the next accepted start or
core reset. A set bit in the fail map means that the macro's collar saw at
least one wrong read.

The map bits follow the RTL's macro index. Line-buffer macro i = 2 bank +
half is bit i, and transpose macro i = 4 strip + line is bit 10 + i. Half 0
of a bank holds the even beats of a line and half 1 the odd beats. A
transpose macro holds the lines j of its strip with j mod 4 equal to its
line. Strip 0 is strip A in the floorplan.

The macros stand in one row along the north of the core, 13 columns from
west to east. Coordinates are the macro outline in um from the die's
lower-left corner, as ``flow/floorplan.tcl`` places them (die 328.32 x
164.16 um). MY columns have their pins on the east edge, R0 columns on the
west edge. Every instance name begins with ``u_bist.``, which the table
leaves out. Line-buffer macros are ``fakeram_256x64``, transpose macros
``fakeram_256x128``.

.. list-table::
   :header-rows: 1

   * - Map bit
     - Register, bit
     - Instance
     - Function
     - Column, place
     - x
     - y
     - Orientation
   * - 0
     - FAIL_MAP_0, 0
     - ``g_linebuf[0].u_collar.g_narrow.u_sram.u_ram``
     - bank 0, half 0 (even beats)
     - 1, lower
     - 4.320 to 21.040
     - 75.360 to 117.360
     - MY
   * - 1
     - FAIL_MAP_0, 1
     - ``g_linebuf[1].u_collar.g_narrow.u_sram.u_ram``
     - bank 0, half 1 (odd beats)
     - 1, upper
     - 4.320 to 21.040
     - 117.840 to 159.840
     - MY
   * - 2
     - FAIL_MAP_0, 2
     - ``g_linebuf[2].u_collar.g_narrow.u_sram.u_ram``
     - bank 1, half 0
     - 2, lower
     - 30.078 to 46.798
     - 75.360 to 117.360
     - R0
   * - 3
     - FAIL_MAP_0, 3
     - ``g_linebuf[3].u_collar.g_narrow.u_sram.u_ram``
     - bank 1, half 1
     - 2, upper
     - 30.078 to 46.798
     - 117.840 to 159.840
     - R0
   * - 4
     - FAIL_MAP_0, 4
     - ``g_linebuf[4].u_collar.g_narrow.u_sram.u_ram``
     - bank 2, half 0
     - 3, lower
     - 46.818 to 63.538
     - 75.360 to 117.360
     - MY
   * - 5
     - FAIL_MAP_0, 5
     - ``g_linebuf[5].u_collar.g_narrow.u_sram.u_ram``
     - bank 2, half 1
     - 3, upper
     - 46.818 to 63.538
     - 117.840 to 159.840
     - MY
   * - 6
     - FAIL_MAP_0, 6
     - ``g_linebuf[6].u_collar.g_narrow.u_sram.u_ram``
     - bank 3, half 0
     - 4, lower
     - 72.576 to 89.296
     - 75.360 to 117.360
     - R0
   * - 7
     - FAIL_MAP_0, 7
     - ``g_linebuf[7].u_collar.g_narrow.u_sram.u_ram``
     - bank 3, half 1
     - 4, upper
     - 72.576 to 89.296
     - 117.840 to 159.840
     - R0
   * - 8
     - FAIL_MAP_1, 0
     - ``g_linebuf[8].u_collar.g_narrow.u_sram.u_ram``
     - bank 4, half 0
     - 5, lower
     - 89.316 to 106.036
     - 75.360 to 117.360
     - MY
   * - 9
     - FAIL_MAP_1, 1
     - ``g_linebuf[9].u_collar.g_narrow.u_sram.u_ram``
     - bank 4, half 1
     - 5, upper
     - 89.316 to 106.036
     - 117.840 to 159.840
     - MY
   * - 10
     - FAIL_MAP_1, 2
     - ``g_transpose[0].u_collar.g_wide.u_sram.u_ram``
     - strip 0 (A), line 0
     - 6
     - 154.008 to 170.728
     - 75.840 to 159.840
     - MY
   * - 11
     - FAIL_MAP_1, 3
     - ``g_transpose[1].u_collar.g_wide.u_sram.u_ram``
     - strip 0 (A), line 1
     - 7
     - 179.766 to 196.486
     - 75.840 to 159.840
     - R0
   * - 12
     - FAIL_MAP_1, 4
     - ``g_transpose[2].u_collar.g_wide.u_sram.u_ram``
     - strip 0 (A), line 2
     - 8
     - 196.506 to 213.226
     - 75.840 to 159.840
     - MY
   * - 13
     - FAIL_MAP_1, 5
     - ``g_transpose[3].u_collar.g_wide.u_sram.u_ram``
     - strip 0 (A), line 3
     - 9
     - 222.264 to 238.984
     - 75.840 to 159.840
     - R0
   * - 14
     - FAIL_MAP_1, 6
     - ``g_transpose[4].u_collar.g_wide.u_sram.u_ram``
     - strip 1 (B), line 0
     - 10
     - 239.004 to 255.724
     - 75.840 to 159.840
     - MY
   * - 15
     - FAIL_MAP_1, 7
     - ``g_transpose[5].u_collar.g_wide.u_sram.u_ram``
     - strip 1 (B), line 1
     - 11
     - 264.762 to 281.482
     - 75.840 to 159.840
     - R0
   * - 16
     - FAIL_MAP_2, 0
     - ``g_transpose[6].u_collar.g_wide.u_sram.u_ram``
     - strip 1 (B), line 2
     - 12
     - 281.502 to 298.222
     - 75.840 to 159.840
     - MY
   * - 17
     - FAIL_MAP_2, 1
     - ``g_transpose[7].u_collar.g_wide.u_sram.u_ram``
     - strip 1 (B), line 3
     - 13, east end
     - 307.260 to 323.980
     - 75.840 to 159.840
     - R0

The middle gap between bank 4 and transpose 0 (x 106.036 to 154.008) holds
the ring node and the BIST controller, under the north ring pins. The 9 um
channels between facing pin edges hold the collars.
