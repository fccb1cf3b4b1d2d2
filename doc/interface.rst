=======================
fpn_corrector interface
=======================

fpn_corrector has four interfaces on three asynchronous clocks: the pixel
input and output on core_clk, the map stream on fabric_clk, and the register
port on reg_clk. Each clock has its own active-low reset port. Arithmetic,
formats, the map block format and the internal structure are in
*fpn_corrector plan*. This document gives what is seen at the ports, which is
what the testbench checks.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - 1.0 GHz, or 1.1 GHz in the faster grade of release 3.0
   * - fabric_clk
     - in
     - 1
     -
     - 800 MHz
   * - reg_clk
     - in
     - 1
     -
     - 100 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fabric_rst_n
     - in
     - 1
     - async
     - fabric reset, active low
   * - reg_rst_n
     - in
     - 1
     - async
     - register reset, active low
   * - pix_in_valid
     - in
     - 1
     - core
     - a beat is present
   * - pix_in_data
     - in
     - 128
     - core
     - pixel i (lane i) in bits [16i+15:16i]
   * - pix_in_frame_start
     - in
     - 1
     - core
     - first beat of a frame
   * - pix_in_line_start
     - in
     - 1
     - core
     - first beat of a line
   * - pix_in_ob_row
     - in
     - 1
     - core
     - the line is an optical-black row
   * - pix_out_valid
     - out
     - 1
     - core
     - a corrected beat is present
   * - pix_out_data
     - out
     - 128
     - core
     - corrected pixels, same lane order, 0 when pix_out_valid is 0
   * - pix_out_frame_start, pix_out_line_start, pix_out_ob_row
     - out
     - 1
     - core
     - the input flags of the same beat
   * - map_tvalid
     - in
     - 1
     - fabric
     - the source has a beat
   * - map_tready
     - out
     - 1
     - fabric
     - the block takes a beat
   * - map_tdata
     - in
     - 128
     - fabric
     - word 0 in bits [63:0], word 1 in bits [127:64]
   * - map_tlast
     - in
     - 1
     - fabric
     - last beat of a block
   * - map_tuser
     - in
     - 1
     - fabric
     - first beat of the first block of a frame
   * - reg_req
     - in
     - 1
     - reg
     - request, held until acknowledged
   * - reg_write
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 16
     - reg
     - byte address
   * - reg_wdata
     - in
     - 32
     - reg
     - write data
   * - reg_ack
     - out
     - 1
     - reg
     - acknowledge, one cycle
   * - reg_rdata
     - out
     - 32
     - reg
     - read data with reg_ack, 0 for writes
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - reset ports drive the logic directly, 0 in functional mode
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs, 0 until the chains are stitched in the layout

Pixel interface
===============

A beat is transferred at every rising edge of core_clk at which pix_in_valid
is high. There is no ready, and the block takes every beat. The flags are
qualified by pix_in_valid. pix_in_line_start is high on the first beat of
every line, and pix_in_frame_start is high together with it on the first
beat of the first line of a frame. pix_in_ob_row is high on every beat of an
optical-black row and is sampled on the line-start beat.

A line is 512 beats, normally in a 640-cycle slot. The source must leave at
least 16 idle cycles (pix_in_valid low) before every frame-start beat. A line
of another length, or with a gap in pix_in_valid before its 512th beat, is
still passed on at the same latency but sets LINE_ERROR.

Every beat leaves exactly 10 cycles after it enters. A beat sampled at rising
edge t appears on every pix_out_* port right after rising edge t + 10, and the
beats leave in the order they came, none added or dropped. pix_out_data is 0
while pix_out_valid is 0, and the output flags are defined only while
pix_out_valid is high. The pixel values follow the correction rules of
*fpn_corrector plan*, Correction.

Map stream interface
====================

The map port is an AXI4-Stream slave on fabric_clk with tvalid, tready,
tdata, tlast and tuser. A beat is transferred at each rising edge at which
map_tvalid and map_tready are both high. While map_tvalid is high and
map_tready low, the source keeps map_tdata, map_tlast and map_tuser stable.
map_tready can fall in any cycle, because of ring space, a full block queue,
the fill FIFO or a reset.

The stream carries one block per mapped line, in line order, with map_tuser
on the first beat of each frame's first block. The block format, the header
check and the block index are given in *fpn_corrector plan*, Map stream and
block format. The map encoder keeps every block at 56 groups or fewer and
every substream at MAP_FIFO_DEPTH escapes or fewer in a line, which is 8 as
built.

A block is used without underruns when it has no more than MAP_FIFO_DEPTH
escapes in any substream, its last beat is transferred before the
previous mapped line ends, and the line keeps the 640-cycle slot, so that at
least 128 idle cycles come before its first beat. Optical-black rows after
the previous mapped line count as idle cycles here, since the decoders
pre-fill from the moment the block is selected. For a frame's first block
the previous mapped line is the last mapped line of the previous frame. A
source that sends one line ahead meets this at full rate with blocks of up
to 56 groups. A 56-group block is 448 beats, and the slot leaves room for
idle cycles in it: at 1.0 GHz (640 ns) the source may idle one beat in
eight, and at 1.1 GHz (582 ns) only about 17 fabric_clk cycles a block, one
beat in 26. A source that idles more falls behind its deadlines over a run
of maximum blocks. Right after a core reset there is no previous line, and the
first mapped line of the first frame can underrun unless an optical-black
row comes before it.

The decoders pre-fill their FIFOs in the idle cycles before a line. With a
shorter gap a line can underrun from its first beat even when its block
arrived in time. In one testbench run 16 idle cycles were too few and 24 were
enough, and every mapped line of the testbench follows at least 128 idle
cycles.

A substream with more than MAP_FIFO_DEPTH escapes in a line can underrun,
and then misses every value from its first miss to the end of the line
while the beats come back to back. Idle cycles inside the line let the
decoder catch up, and the pops after them take their values again.
The first ten values of a line are decoded during the pre-fill, so an
escape among them costs nothing. Up to release 3.0 the decoders held
eleven, so a line with 9 escapes, one of them the 11th value, is exact in
release 3.0 and underruns in release 4.0. Within the encoder's bound every
release gives the same pixels and counts.

Register interface
==================

reg_req is held high, with reg_write, reg_addr and reg_wdata stable, until
the cycle in which reg_ack is high. reg_ack is high for one cycle, and
reg_rdata is valid with it for a read (0 for a write). A new request may start
in the cycle after reg_ack. An access that does not wait is acknowledged in
the second cycle of its request: reg_req is registered at the first rising
edge of reg_clk at which it is high, and reg_ack is high for the following
cycle.

Addresses are byte addresses of 32-bit registers. An address that is not a
multiple of 4 is unmapped. Unmapped addresses read 0
and ignore writes, and are acknowledged. Bits outside the fields of the
register map read 0 and ignore writes. Reads never wait. Writes to the staged
registers and to COMMIT wait without an acknowledge while COMMIT is busy, or
while the core side of the configuration crossing is in reset or has not yet
been seen out of reset. They complete when both conditions clear. All other
writes are acknowledged in their second cycle.

Every field has one of four access types.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Access
     - Behaviour
   * - RO
     - Read-only. A write is acknowledged and changes nothing.
   * - RW
     - Read-write and staged. A write goes to the staged set and reads back
       as written, and the core takes the staged set only at a commit.
       CTRL.TRACK_RESTART also clears itself after a commit.
   * - W1C
     - Sticky event bit, set by the core. Writing 1 clears it and writing 0
       leaves it.
   * - CMD
     - Command. Writing 1 starts it and writing 0 does nothing. The field
       reads 1 while the command is busy and 0 once it is done.

Register map
============

The table has one row for each field. The reset value is what the field
reads after all three resets, given as the field's own value before it is
shifted into place.

.. list-table::
   :header-rows: 1
   :widths: 9 15 15 8 7 12 34

   * - Address
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - ID
     - [31:0]
     - RO
     - 0x4650_4E03
     - identifies the block and its revision
   * - 0x004
     - CTRL
     - CORRECT_EN
     - [0]
     - RW
     - 1
     - correction on, and at 0 every pixel passes unchanged
   * - 0x004
     - CTRL
     - TRACK_EN
     - [1]
     - RW
     - 1
     - the black tracker updates on optical-black rows
   * - 0x004
     - CTRL
     - TRACK_RESTART
     - [2]
     - RW
     - 0
     - restart the tracker at the frame start at which the set becomes
       active, cleared once the core has copied the set
   * - 0x008
     - BLACK_BASE
     - BLACK_BASE
     - [15:0]
     - RW
     - 0
     - base of the tracked black level, whole DN
   * - 0x00C
     - BLACK_DEFAULT
     - BLACK_DEFAULT
     - [15:0]
     - RW
     - 0
     - black level while the tracker is unprimed, whole DN
   * - 0x010
     - TRACK_SHIFT
     - TRACK_SHIFT
     - [3:0]
     - RW
     - 4
     - s of the tracker update
   * - 0x014
     - EXPOSURE
     - EXPOSURE
     - [15:0]
     - RW
     - 0x1000
     - exposure, unsigned Q4.12 (0x1000 is 1.0)
   * - 0x018
     - TEMP
     - TEMP
     - [15:0]
     - RW
     - 0
     - sensor temperature, signed, 1/16 degC
   * - 0x01C
     - TREF
     - TREF
     - [15:0]
     - RW
     - 0
     - reference temperature of the dark map, signed, 1/16 degC
   * - 0x020
     - TDOUBLE
     - TDOUBLE
     - [15:0]
     - RW
     - 112
     - temperature step that doubles the dark scale, unsigned, 1/16 degC
       (112 is 7 degC, and 0 is taken as 1)
   * - 0x030
     - COMMIT
     - COMMIT
     - [0]
     - CMD
     - 0
     - commits the staged set, busy until the core has copied it
   * - 0x040
     - STATUS
     - UNDERRUN
     - [0]
     - W1C
     - 0
     - a lane popped an empty map FIFO
   * - 0x040
     - STATUS
     - LINE_ERROR
     - [1]
     - W1C
     - 0
     - a line had other than 512 beats, or a gap in valid before beat 511
   * - 0x040
     - STATUS
     - BLOCK_DROPPED
     - [2]
     - W1C
     - 0
     - a block failed the header or length check of the fill
   * - 0x040
     - STATUS
     - MAP_MISSING
     - [3]
     - W1C
     - 0
     - a mapped line with correction on got no map
   * - 0x040
     - STATUS
     - BLACK_SAT
     - [4]
     - W1C
     - 0
     - a tracker update or first write was clamped
   * - 0x040
     - STATUS
     - SCALE_SAT
     - [5]
     - W1C
     - 0
     - the dark scale saturated
   * - 0x040
     - STATUS
     - PRIMED
     - [6]
     - RO
     - 0
     - the tracker is primed (live, not sticky)
   * - 0x044
     - UNDERRUN_COUNT
     - UNDERRUN_COUNT
     - [31:0]
     - RO
     - 0
     - underrun pops since core reset, saturating
   * - 0x048
     - FRAME_COUNT
     - FRAME_COUNT
     - [31:0]
     - RO
     - 0
     - frame starts seen since core reset
   * - 0x04C
     - ACTIVE_SCALE
     - ACTIVE_SCALE
     - [15:0]
     - RO
     - 0x1000
     - dark scale of the active set, unsigned Q4.12
   * - 0x050
     - MISSING_COUNT
     - MISSING_COUNT
     - [31:0]
     - RO
     - 0
     - mapped lines with correction on that got no map, since core reset

A read of a staged register returns the staged value, not the active one.
The reset values of the staged registers are also the core's active set after
a core reset, with scale 0x1000.

The same map is delivered as a CSV file (fpn_corrector_regs.csv) and a C
header (fpn_corrector_regs.h) in doc/regmap, for revision 03, which the RTL
holds. ``scripts/regmap.py`` writes both from the table above, and with
``--revision 02`` or ``--revision 01`` from the rows of the Revisions section
for an older revision. ``make regmap`` rebuilds the views in build/regmap from
the sources, and each sign-off compares the rebuilt files with the committed
ones.

Configuration and commit
========================

Software writes the staged registers and then writes 1 to COMMIT. COMMIT
reads busy (1) from the acknowledge of that write until the core's
acknowledge of the copy has crossed back to reg_clk. The core copies the
staged set into its pending set and starts the dark scale in one cycle, but
only while no scale is running, so a commit made while the previous set's
scale still runs stays busy until that scale has finished. The pending set
and its scale become the active set at the first frame start after the scale
is ready. A second commit before that frame start replaces the pending set
once the first scale has finished, and restarts the scale, so only the last
set becomes active. ACTIVE_SCALE shows the scale once its set is active.

A set with TRACK_RESTART = 1 restarts the tracker at the frame start at which
it becomes active. The bit acts once. It clears itself in the staged set when
the core's acknowledge of the copy reaches the register side, in the first
reg_clk cycle in which COMMIT reads 0 after the copy. The copy keeps the bit,
so that set still restarts the tracker, but later commits do not unless
software writes the bit again. A read of CTRL after COMMIT has read 0
therefore returns TRACK_RESTART = 0. For example, software that writes
CTRL = 0x7, commits, and then commits a new EXPOSURE at every frame restarts
the tracker once.

Apart from a register reset, which returns the bit to 0 with the rest of the
staged set, only a copy that the core made clears it. A commit that a core
reset cuts off before its acknowledge reaches the register side leaves the
bit as written, even though COMMIT reads 0 after the reset.

Status and counters
===================

The core hands the register side a continuous series of snapshots. Each
snapshot holds the events since the previous one, the three counters,
ACTIVE_SCALE and PRIMED. The register side ORs the events into the sticky
STATUS bits. An event is seen in STATUS, and counted in the counters, at most
16 reg_clk cycles after it happens in the core. All counters and ACTIVE_SCALE
read at one time come from the same snapshot.

UNDERRUN_COUNT counts every missed pop, so up to 16 in a cycle (eight lanes,
two maps), and saturates at 2^32 - 1. FRAME_COUNT and MISSING_COUNT wrap to 0
after 2^32 - 1. A line without a map never adds to UNDERRUN_COUNT, and it
adds 1 to MISSING_COUNT only with correction on, as below.

A mapped line that gets no map is an event only when the line is corrected.
The CORRECT_EN that counts is the one of the set that the line runs with, so
for the first line of a frame it is the set that becomes active at that
frame start. With CORRECT_EN = 0 the line passes unchanged, MAP_MISSING is
not set and MISSING_COUNT does not count it. The map queue is handled the
same way in both cases: a held block that does not fit the line is flushed
and released exactly as with correction on. For example, a camera that runs
with correction off while no map has been streamed reads MAP_MISSING = 0 and
MISSING_COUNT = 0, and after a commit with CORRECT_EN = 1 the count starts at
the first mapped line of the frame at which that set becomes active.

Note that CORRECT_EN resets to 1 in the active set, after a core reset as at
power-up. Lines without a map therefore count until a set with
CORRECT_EN = 0 becomes active, so software that starts with correction off
commits that set first and clears MAP_MISSING once FRAME_COUNT shows a frame
under it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a staged-register or COMMIT write while COMMIT is busy
     - the write waits without an acknowledge and completes after busy
       clears, so the set in flight is never changed
   * - a CTRL write that completes in the cycle in which TRACK_RESTART
       clears (a write that waited for the acknowledge of a copy completes
       in that cycle)
     - the written value stands, TRACK_RESTART included, so a restart
       written while the previous commit crossed is kept for the next
       commit. A write of any other register in that cycle does not stop
       the bit from clearing, and a CTRL read that completes in that cycle
       still returns the bit as written
   * - a core reset asserted in the cycle in which COMMIT first reads 0
       after a copy
     - order is free: TRACK_RESTART may clear or stay as written. The
       copied set is lost with the reset either way, so software commits
       again as after any core reset
   * - a staged-register or COMMIT write while the core is in reset
     - the write waits until the register side has seen the core side out
       of reset, then completes, and a COMMIT proceeds normally
   * - reads while COMMIT is busy or the core is in reset
     - acknowledged in their second cycle
   * - a frame start while the scale of a pending set is still computing
     - order is free: that frame may take the old set or the new one, and
       the following frame start takes the new one
   * - two commits before one frame start
     - the later set replaces the earlier one if the core copies it before
       the frame start, and the earlier set never becomes active. A frame
       start after the earlier set's scale is ready and before the core
       copies the later set (some 15 core_clk cycles after the later COMMIT
       write is acknowledged) takes the earlier set, and the later set
       becomes active at the next frame start. TRACK_RESTART of the earlier
       set clears no later than the cycle in which the later COMMIT write
       completes, so the later set carries the bit only if software wrote it again. If the
       later set replaces an earlier one with TRACK_RESTART = 1, that
       restart never happens
   * - a fill write and a decoder read in one map bank
     - never meet, because writes and reads have their own phases of the
       slot schedule
   * - a tracker read and write in one tracker bank
     - never meet, because reads fall on even beats and writes on odd beats
   * - a pop that finds the FIFO empty, and the value that arrives later
     - the pop uses the default and counts an underrun, and the late value
       is dropped, so the next pop takes the next value of the substream
   * - a W1C clear of a STATUS bit in the cycle in which a snapshot sets it
     - the set wins and the bit reads 1, so no event is lost
   * - a read of STATUS or a counter in the cycle a snapshot lands
     - order is free: the read returns either snapshot, never a mix
   * - a block whose last beat is transferred after its line's first beat
     - The block is not used for that line or any other. The line gets no
       map (MAP_MISSING and MISSING_COUNT with correction on), and the block
       is dropped as stale in the next window, marked or not. The other
       lines of its frame and the frames after it are not affected
   * - a frame with blocks too many, followed by a frame whose
       frame-start beat opens a mapped line
     - The first extra block is selected after the frame's last mapped line and
       released at the frame start. The next frame's marked block can then
       be selected only after its line 0 has begun, so that line 0 gets no
       map and the block is dropped. The other lines and frames are exact
   * - a frame whose marked block the fill drops (BLOCK_DROPPED) while the
       next frame's marked block is queued
     - Line 0 of that frame gets no map, and the next frame's block waits
       for the next frame start
   * - a block whose last beat is transferred between the end of the
       previous mapped line and its own line's first beat
     - Order is free. Either the block is used, and values that are not
       ready at their pop underrun to the end of the line in their
       substream, or the block is not used, as in the case above.

A frame start is taken by a pending set only if the scale is ready. The
scale is ready at most 100 core_clk cycles after the core copies the set,
and the copy is made before COMMIT stops reading busy. A frame-start beat
that comes more than 100 core_clk cycles after a read of COMMIT returns 0
therefore
takes the set, and one that comes before the COMMIT write is acknowledged
never does. For a frame start in between, the testbench must accept the set
at that frame start or at the next one.

Resets
======

Each reset port may be asserted at any time, alone or with the others, and
must be held for at least its minimum length. A reset asserts at once inside
the block and is released through a two-stage synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 11 73

   * - Reset
     - Minimum
     - Effect alone
   * - core_rst_n
     - 30 ns
     - Clears the map store, block queue, decoders, FIFOs, lanes, tracker
       (unprimed, LFSRs at their seeds), frame state and counters, and
       returns the active set to its reset values. Any pending set and any
       commit in flight are lost, and COMMIT busy clears. A lost commit
       leaves TRACK_RESTART as written. A pending set whose copy was
       acknowledged before the reset is lost too, and its TRACK_RESTART has
       already cleared, so software writes the bit again. The fill and both
       register crossings are reset too, so map_tready is low. Registers and
       STATUS keep their values, and the counters read 0 from the first
       snapshot after the reset. Events of the last few core_clk cycles
       before the reset can be lost from STATUS.
   * - fabric_rst_n
     - 5 ns
     - Empties the fill FIFO and forgets the queued blocks and the block
       being received. Blocks that frame control has taken stay until it
       releases them, one taken at the edge at which the reset asserts
       included. The fill then discards beats until the first beat of a
       block with map_tuser. The pixel path keeps running.
   * - reg_rst_n
     - 30 ns
     - Returns every register to its reset value, clears STATUS and COMMIT
       busy, and resets both register crossings. The core keeps its active
       set, its counters and its tracker state. A pending set that is not
       yet active is lost.

After a core reset, pixels pass unchanged until the first frame start. From
then on every mapped line is corrected exactly once its block is in place as
the map stream section requires, so the first frame whose marked block
arrives in time is exact. A block is used only for its own line of its own
frame (*fpn_corrector plan*, Block selection and frame alignment), so a late
block, one that the fill drops or an extra one at a frame's end costs only
its own line. The one exception is line 0 of a frame that follows a frame
with blocks too many and whose frame-start beat opens a mapped line. That
line 0 gets no map (Where requests meet). A block that the source leaves out
shifts the rest of its frame by one line. A missing or extra frame mark,
including a frame with mapped lines for which the source sends no block,
shifts the frames until the next fill reset, and their lines get no map or
the maps of a neighbouring frame.
Frame control takes the first frame's marked block as soon as it is queued,
before the first frame start.

After any reset of the fill (a fabric or core reset) the source must resend
from the first block of the next frame, the one with map_tuser. The next
frame is the first one with mapped lines whose frame-start beat comes at the
fourth rising edge of core_clk after both reset ports are high again, or
later. A reset that ends closer to a frame-start beat leaves the choice open,
and a block resent for the wrong frame puts every frame on a neighbouring
frame's maps until the next fill reset. Frames without mapped lines get no
block. Blocks sent before it are discarded.

A fabric reset in mid-frame does not disturb the line in progress or a next
line whose block is already selected, because their blocks were taken
before the reset and keep their place in the ring. This holds for a marked
block too. If it was selected for line 0 of the frame in progress, it serves
that line 0, and otherwise it serves line 0 of the first frame with a mapped
line that starts after the reset. The first block the fill keeps after the
reset is the next frame-marked one, which waits for the next frame start and
serves its line 0, so the frame after that reset's frame is exact if the
source sends its blocks in time. If frame control already holds a marked
block for that line 0, the resent block is a copy of it, and the fill skips
it without BLOCK_DROPPED. The pixel values of the other mapped lines up to that
frame start are not specified, while valid, flags and latency still are.

A register reset in mid-commit leaves the active set either unchanged or
equal to the committed set (order is free), never a mix of the two.
Software must write the staged registers and commit again after any register
or core reset. Events that happened in the last few cycles before a register
reset can be lost from STATUS, and the counters read 0, ACTIVE_SCALE
0x1000 and PRIMED 0 until the first snapshot after the reset arrives.

Transfers around a reset
========================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Rule
   * - pixel in
     - During a core reset beats are not taken. pix_out_valid is low from
       the first rising edge of core_clk after core_rst_n falls, so beats
       already in the pipeline are lost. After core_rst_n rises, beats
       sampled at the first two rising edges of core_clk are lost, a beat at
       the third edge may be taken or lost, and beats from the fourth edge
       on are taken.
   * - map stream
     - map_tready is low from the first rising edge of fabric_clk after
       fabric_rst_n or core_rst_n falls, and stays low until both sides of
       the fill are out of reset. It changes only right after a rising edge
       of fabric_clk. A port that falls just before an edge can take
       effect at the next edge instead. A beat transferred when map_tready
       is high is taken,
       including the first one after a reset. A block interrupted by a reset
       is dropped in whole without BLOCK_DROPPED, and a beat transferred at the first rising edge
       after a reset port falls may be lost.
   * - register port
     - reg_ack is low from the first rising edge of reg_clk after reg_rst_n
       falls, until the register block is out of reset, and it changes only
       right after a rising edge of reg_clk. A port that falls just before an
       edge can take effect at the next edge instead. A request held
       across a register reset is served after it as a new request. reg_req
       is sampled normally from the fourth rising edge of reg_clk after
       reg_rst_n rises, so such a request is acknowledged by the fifth.
       Staged and COMMIT writes right after a register or core reset also
       wait until the configuration crossing is out of reset on both sides.

Revisions
=========

This document describes revision 03, which ID reports in its low byte.
Revision 03 changes CTRL.TRACK_RESTART and the ID value, both in the register
block on reg_clk. It was first made as a metal-only ECO with the spare gates on
release 2.0's final layout of revision 02, for release 2.1, and is the RTL's
own from release 3.0 on. Revision 02 changed the rule for
the missing-map event in frame control, on core_clk, and the ID value in the
register block. It was first released in release 1.2, as an ECO on release
1.1's layout of revision 01, and is the RTL's own from release 2.0 on. Ports,
timing budgets and every other rule are the same in all three revisions.

Block selection by frame number, the kept take at a fill reset and map_tready
and reg_ack from flops are corrections of the RTL after release 4.1, within
revision 03, and ID does not tell them apart. Releases up to 4.1 hold a late
frame-marked block for the next frame, can lose a block taken at a fabric
reset, and lower map_tready and reg_ack between edges at a reset
(*fpn_corrector release notes*).

The pixel latency is not part of the revision. It is 9 cycles in releases 1.0
to 2.1 and 10 cycles from release 3.0 on, whose RTL holds revision 03 and
reads the same ID as release 2.1. Software can't tell the two apart by ID, so
the latency is set by the release that the chip integrates (Pixel interface).

In revisions 01 and 02, TRACK_RESTART stays in the staged set after a commit,
so every later commit restarts the tracker again until software clears the
bit. Software that commits a new set at every frame and leaves the bit at 1
restarts the tracker at every frame. In revision 03 the bit clears itself
once the core has copied the set that carries it (Configuration and commit).

In revision 01 (releases 1.0 and 1.1), every mapped line that gets no map sets
MAP_MISSING and counts in MISSING_COUNT, with correction on or off. From
revision 02 (releases 1.2 and 2.0) on, only a mapped line that gets no map
while correction is on for that line sets MAP_MISSING and counts.

The other STATUS events keep their rule in every revision. With correction
off, a line without a map pops no value, so it raises no underrun, and
LINE_ERROR, BLOCK_DROPPED, BLACK_SAT and SCALE_SAT do not depend on
CORRECT_EN.

The table below gives, for every revision, the fields whose reset value or
description differ between revisions. The rows of revision 03 repeat the
Register map table, which is always the newest revision. The register map
views of an older revision take that revision's rows in place of the
Register map table's reset value and description.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 18 14 28

   * - Revision
     - Releases
     - Register
     - Field
     - Reset
     - Description
   * - 01
     - 1.0 and 1.1
     - ID
     - ID
     - 0x4650_4E01
     - identifies the block
   * - 01
     - 1.0 and 1.1
     - CTRL
     - TRACK_RESTART
     - 0
     - restart the tracker at the frame start at which the set becomes active
   * - 01
     - 1.0 and 1.1
     - STATUS
     - MAP_MISSING
     - 0
     - a mapped line got no map
   * - 01
     - 1.0 and 1.1
     - MISSING_COUNT
     - MISSING_COUNT
     - 0
     - mapped lines without a map since core reset
   * - 02
     - 1.2 and 2.0
     - ID
     - ID
     - 0x4650_4E02
     - identifies the block and its revision
   * - 02
     - 1.2 and 2.0
     - CTRL
     - TRACK_RESTART
     - 0
     - restart the tracker at the frame start at which the set becomes active
   * - 02
     - 1.2 and 2.0
     - STATUS
     - MAP_MISSING
     - 0
     - a mapped line with correction on got no map
   * - 02
     - 1.2 and 2.0
     - MISSING_COUNT
     - MISSING_COUNT
     - 0
     - mapped lines with correction on that got no map, since core reset
   * - 03
     - 2.1 and 3.0
     - ID
     - ID
     - 0x4650_4E03
     - identifies the block and its revision
   * - 03
     - 2.1 and 3.0
     - CTRL
     - TRACK_RESTART
     - 0
     - restart the tracker at the frame start at which the set becomes
       active, cleared once the core has copied the set
   * - 03
     - 2.1 and 3.0
     - STATUS
     - MAP_MISSING
     - 0
     - a mapped line with correction on got no map
   * - 03
     - 2.1 and 3.0
     - MISSING_COUNT
     - MISSING_COUNT
     - 0
     - mapped lines with correction on that got no map, since core reset
