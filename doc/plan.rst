==================
fpn_corrector plan
==================

fpn_corrector removes the fixed-pattern noise of one sensor port of the
camera processor. Every pixel leaves as clamp((raw - black - dark x scale) x
gain). Dark and gain come from compressed per-pixel maps that the fabric
streams in line by line, black is a per-column level that we track over the
optical-black rows, and the scale follows exposure and sensor temperature
once per frame. The chip holds one copy per sensor port. One copy is built on
ASAP7 at 1.0 GHz, to long-life grade, as a flat block with ten SRAM macros.
The specification plans about 54,000 cells, and synthesis counts about
71,000 (see Cell count at synthesis). The ports, protocols and registers are
specified in *fpn_corrector interface*, and the faults found in review are
listed with their fixes in *fpn_corrector design review*.

Pixels arrive eight a cycle, 16 bits each, as a valid-only stream, so nothing
in the block can hold them back. Lane i takes pixel 8c + i of beat c. A line
of 4,096 pixels is 512 beats in a 640-cycle slot (the sensor runs at 1.5625 M
lines/s), which leaves 128 idle cycles between lines. Each lane has a dark
decoder and a gain decoder, and each decoder fills its own FIFO from one
substream of the line's map block. Eight map banks hold the blocks in a ring,
one bank per lane, and two tracker banks hold the black offset of every
column.

The top module is fpn_corrector with one parameter, MAP_FIFO_DEPTH (D below).
It was planned at 12 and set to 8 after the first synthesis (commit 5882e5d).

Number formats
==============

The formats fix the multiplier sizes. Dark x scale is 12 x 16 bits and the
difference times gain is 21 x 13 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Quantity
     - Format
     - Notes
   * - raw and corrected pixel
     - unsigned 16-bit, DN
     - the result is rounded and clamped to 0 to 65535
   * - black
     - BLACK_BASE (whole DN) plus a tracked offset b
     - b is unsigned 12.4 (1/16 DN) and saturates, which sets BLACK_SAT
   * - dark value v_d
     - signed 12-bit DN
     - at the map's reference exposure and temperature
   * - gain value G
     - signed 12-bit
     - gain = 1 + G/4096, an unsigned 13-bit Q1.12
   * - scale
     - unsigned Q4.12
     - saturates at 65535, which sets SCALE_SAT
   * - EXPOSURE
     - unsigned Q4.12
     - 16'h1000 is 1.0
   * - TEMP, TREF
     - signed 16-bit, 1/16 degC
     -
   * - TDOUBLE
     - unsigned 16-bit, 1/16 degC
     - 0 is taken as 1

Correction
==========

Each lane computes the following for every beat, bit exact. All shifts are
floor shifts.

::

   black16 = primed ? 16*BLACK_BASE + b[col] : 16*BLACK_DEFAULT   (unsigned, 1/16 DN)
   ds      = v_d * scale                                          (signed 28-bit, 1/4096 DN)
   diff    = 4*raw - (black16 >> 2) - ((ds + 512) >>> 10)        (signed 21-bit, 1/4 DN)
   p       = diff * (4096 + G)                                    (signed, 2^-14 DN)
   out     = clamp((p + 8192) >>> 14, 0, 65535)

The difference cannot overflow 21 bits. A pixel takes v_d = 0 and G = 0 for a
value that is missing: on a line without a map, on a beat past 511, and on an
underrun. The pixel leaves unchanged (out = raw) on optical-black rows, on
lines before the first frame start after a core reset, and while
CTRL.CORRECT_EN is 0 in the active set. Block selection and decoding go on while
CORRECT_EN is 0, so correction can be turned on at any frame start.

As an example, take raw = 1000, BLACK_BASE = 64, b = 40 (2.5 DN), v_d = 100,
scale = 4096 (1.0) and G = 205 (gain 1.0500). Then black16 = 1064, ds =
409,600, diff = 4000 - 266 - 400 = 3334 (833.5 DN), p = 14,339,534 and out =
875. The real value is 875.2 DN.

Pipeline and latency
====================

A beat leaves exactly 10 core_clk cycles after it enters, on every row type
and whether it is corrected or not. Stage s is the cycle in which the beat sits in the registers of
stage s. Stage 0 holds the input registers (pixel data in each lane slice,
valid and flags in frame control) and stage 10 the output registers, which sit
next to the pins. The specification's limit is 12, so two stages are spare
if the floorplan needs more transport. Releases up to 2.1 had 9 stages. For the
1.1 GHz grade the gain product is split into four partial products, which
added one stage (Release 3.0).

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Lane
     - Black tracker
   * - 0
     - input register
     -
   * - 1
     - per-beat control from frame control, dark and gain popped from the
       FIFO output registers
     -
   * - 2
     - dark and gain registered
     - word read for an even beat
   * - 3
     - dark x scale, two partial products
     - raw pixels taken, target 16(raw - BLACK_BASE) plus dither formed
   * - 4
     - partial products registered and added
     - word registered beside the bank, offsets sent to the lanes, first
       update step
   * - 5
     - dark term and black registered, raw - black - dark term
     - second update step and clamp
   * - 6
     - difference registered, times gain in four partial products
     - updated word written back when the odd beat is here
   * - 7
     - partial products registered and added in pairs
     -
   * - 8
     - pair sums registered, added and rounded
     -
   * - 9
     - clamp
     -
   * - 10
     - output register
     -

Word k of a tracker bank is read when the even beat 2k is in stage 2 and
written back when the odd beat 2k + 1 is in stage 6. In a steady row that
cycle never has a read, because the beat then in stage 2 is odd. A write that
does meet a read (a row that starts right after an odd-length row) waits one
cycle and then goes first. The black offset reaches the lane in stage 4 and
is registered there in stage 5.

A new active configuration applies from a frame-start beat on. Every
frame-start beat follows at least 16 idle cycles, so no older beat is still
in the pipeline when the set changes.

Map stream and block format
===========================

The map stream is a sequence of 64-bit words, two in each 128-bit beat, lower
word first (word 0 is map_tdata[63:0]). A line's maps form one block of n
groups of 16 words, with 1 <= n <= 56, so a block is 8n beats. map_tlast
marks the block's last beat, and map_tuser marks the first beat of a block
that starts a frame (the frame mark).

The sixteen substreams are numbered d = 8 x map + lane, with map 0 for dark
and 1 for gain. Word j of substream d is word 16j + d of the block. Group 0
holds one header word per substream and the code words start at j = 1. Bits
of a substream are read most significant bit first, so word j supplies bits
64j to 64j + 63 with bit 63 of the word first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [63:60]
     - k, the Rice parameter, 0 to 11
   * - [59:54]
     - n, the group count of the block
   * - [53:0]
     - zero

A value v is signed 12-bit. Its zigzag code is z = 2v for v >= 0 and -2v - 1
otherwise (0 to 4095). With q = z >> k and r = z & (2^k - 1), a normal code
is q zeros, a one, then r in k bits, q + 1 + k bits in all. A value whose
code would be longer than 16 bits is sent as an escape, which is 16 zeros
followed by v in 12 bits (28 bits). Every substream holds 512 codes per block
followed by zero padding to the end of word n - 1. A block whose substream
runs out of bits before its 512th code breaks the format, and the map values
of its line are then undefined.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - k
     - v
     - z
     - Code
   * - 0
     - 0
     - 0
     - 1
   * - 2
     - -3
     - 5
     - 0101
   * - 2
     - 5
     - 10
     - 00110
   * - 3
     - -40
     - 79
     - 0000000001111
   * - 2
     - 300
     - 600
     - 0000000000000000 000100101100 (escape)

The decoder looks at the next 16 bits. If all are zero, the value is the 12
bits after them and 28 bits are consumed. Otherwise q is the number of
leading zeros, q + 1 + k bits are consumed, z = (q << k) | r and v = (z >> 1)
^ -(z & 1).

The fill checks each block on the core side. A block is kept only if all 16
headers carry n equal to the block's group count, every k is at most 11, and
its beat count is a multiple of 8. Otherwise it is dropped and BLOCK_DROPPED
is set. A block longer than 56 groups is dropped at its 449th beat and the
rest of it, up to map_tlast, is discarded. After any reset of the fill the
core side discards beats until the first beat of a block with map_tuser, so
the store always restarts on the first block of a frame.

Every block ended by map_tlast, kept or dropped, gets an index, the number of
blocks since the last frame-marked block, which has index 0. The fill also
gives every block a frame number. It counts the frame marks since its last
reset, those of dropped blocks included, and a block takes the count at its
first beat, so a frame-marked block carries its frame's number and the
unmarked blocks behind it carry the same. The index ties each block to its
mapped line and the number ties it to its frame, so a late block, or one
that the fill drops, costs only its own line.

Map store
=========

The store is a ring of 128 groups in eight fpn_sram_256x64 banks (kit macro
fakeram_256x64). Ring word a = 16 x group + d goes to bank a mod 8 at row (a
div 8) mod 256, so word j of substream d of a block that starts at group g0
sits in bank (d mod 8) at row (2(g0 + j) + map) mod 256. Bank i therefore
holds both maps of lane i, dark on even rows and gain on odd rows, and each
decoder reads one bank only.

Each bank runs a fixed 4-cycle slot schedule. A free-running 2-bit slot
counter, reset by the core reset, gives bank i the phase (slot - i div 2) mod
4.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Phase
     - Use
   * - 0
     - read for the lane's dark decoder
   * - 1
     - fill write
   * - 2
     - read for the lane's gain decoder
   * - 3
     - fill write

A beat carries words 2b and 2b + 1 of its group, which land in bank pair p =
b mod 4 (banks 2p and 2p + 1). Because pair p runs p cycles behind pair 0,
consecutive beats of a group find their pair in a write phase on consecutive
cycles, and the fill writes one beat every cycle once it is in step. A beat
that misses its phase waits in a small skid buffer. Reads and fill writes
never meet in one bank, and the two decoders of a lane never meet either.

A decoder sends a read request (a one-cycle pulse with its row, at most one
every 4 cycles). The store keeps one request and a pending bit per decoder,
performs the read in the decoder's next slot and returns the word with a
valid pulse. The request register is the store's input register, and the
word is registered beside its bank. A request waits at most 3 cycles for its
slot and the next one comes at least 4 cycles after it, so one register is
enough. At the decoder's ports the word arrives 3 to 6 cycles after the
request, depending on how long the request waits for its slot, and it goes
straight into the decoder's word queue.

A block enters the block queue only when its last beat is written and it has
passed the check, so decoders never see an unfinished or dropped block. The
queue holds four entries of {start group, group count, index, mark, frame
number}. Frame
control takes the head block for use, drops it, or releases the oldest taken
block. A group may be written only if it belongs to no queued or taken block.
map_tready falls when the next group would overwrite such a block or when the
queue is full, and the back-pressure reaches the stream through the fill
FIFO.

Decoders and FIFOs
==================

Each lane slice holds two fpn_map_decoder instances (MAP = 0 and 1), each with
its fpn_map_fifo. Frame control starts a decoder with the block's start group
and group count. The decoder flushes, reads the header word, then words 1 to
n - 1, decodes 512 values and idles. A flush stops it, empties its FIFO and
drops read data in flight.

The decoder keeps a queue of three 64-bit words, and the 16-bit window is
taken from the first two. It issues a read whenever a whole word fits,
counting words in flight, and it counts a word drop that the position update
makes certain for the next cycle as already done, so the read goes out one
cycle before the drop. The decode loop closes in one cycle: a leading-one
detect over the 16-bit prefix, the length add q + 1 + k and a 32-bit funnel
shift. Sign conversion and escape extraction sit in the following stage,
which writes the FIFO. The decoder delivers one value a cycle, and an escape
costs at most one extra cycle.

The FIFO has D entries of 12 bits and an output register that is filled
first, so D + 1 values are held when a line starts. The lane pops once per
beat of a mapped line with a map, for beats 0 to 511. A pop can take a value
written in the previous cycle, never one written in the same cycle. If the
FIFO and its output register are empty at a pop, the lane uses the default
(v_d = 0 or G = 0) and the FIFO signals an underrun. The missed value still
counts as popped, so the next value to arrive is dropped and the line stays
aligned.

With this rule a substream with D escapes in a line never underruns. With
more it can underrun, and from its first miss to the end of that line, in
that substream only, with each miss counted. Values decoded before the
first pop cost no lead, so an escape among the first ten values of a line
(the FIFO's nine and the decoder's code register) is free. Release 3.0 held
an eleventh in the decoder's output register, so a line with D + 1 escapes,
one of them the 11th value, was exact there and underruns from release 4.0
on. The decoder delivers no more than one value a cycle and so can never
catch up while the beats come back to back. Idle cycles inside the line let
the decoder catch up, and the pops after them take their values again. This is the specified behaviour,
and the map encoder keeps every substream within D escapes a line. At every
line end, and at every flush, decoders and FIFOs are emptied, so no error
outlives its line.

Block selection and frame alignment
===================================

A mapped line is a line that is not an optical-black row, and L is its index
among the mapped lines of its frame (0 for the first mapped line after a
frame start). A line ends after 512 beats or at the next line start, which
comes first. Correction starts at the first frame start after a core reset,
and until then pixels pass unchanged.

Frame control keeps N, the frame number of the next frame-marked block that
a line 0 will use. A reset of the fill sets N to 1, and N grows by one at
line 0 of every frame that started after that reset, whether or not the line
gets its map. A frame that started before the fill's last reset, or one
without mapped lines, leaves N alone, because the source sends no block for
it after the reset. We call a frame whose line 0 has moved N on the current
counted frame until the next frame start, and its blocks carry N - 1. Frame
numbers are 8 bits wide and compared modulo 256, so a block up to 127 frames
ahead waits and one up to 128 frames behind is stale.

The numbers rest on the source marking the first block of every frame with
mapped lines once, and ending every block with map_tlast. A missing or extra
mark, or a lost map_tlast, shifts the numbers until the next fill reset, and
the lines then get no map or the maps of a neighbouring frame. A fabric reset
realigns them. A block that the source leaves out of a frame shifts the
indices of the rest of that frame in the same way.

Frame control selects the block for the next mapped line in a window that
opens when a mapped line ends or at a frame start, and closes when the next
mapped line starts. After a core reset the window is open from the reset, so
the first frame's marked block is selected as soon as it is queued. While a
block is selected no other block is taken. In the window frame control looks
at the queue head, for the expected line L' (L + 1, or 0 after a frame start).
Heads are examined only in a window and only while no block is selected.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Queue head
     - Action
   * - marked, number below N
     - stale, dropped, and the next head is examined
   * - marked, number N
     - selected (taken), and the decoders of every lane start on it
   * - unmarked, of the current counted frame, index below L'
     - stale, dropped
   * - unmarked, of the current counted frame, index L'
     - selected
   * - unmarked, of the current counted frame, index above L'
     - left in the queue for its own line
   * - unmarked, of an earlier frame
     - stale, dropped
   * - number above N, or unmarked with number N
     - left in the queue, because its frame has not begun
   * - none
     - the window stays open until the next mapped line starts

When mapped line L starts, a selected marked block is used if L = 0 and
either the frame started after the fill's last reset or the block was
selected for this line before a fill reset (below). A selected unmarked block
is used if its index is L. Otherwise the line gets no map. Every pixel of it
uses v_d = 0 and G = 0, and no underrun is counted. If the line is
corrected, MAP_MISSING is set and MISSING_COUNT counts the line (revision
02, see Revision 02 ECO below). The decoders are flushed and the block is
released, unless it is marked and waits for a later line 0 (the line was
not a line 0, or its frame started before the fill's last reset). A kept
block restarts the decoders in the next window. A used block is released
when its line ends.

At a frame start an unmarked selected block belongs to the frame that ended,
so it is released and the decoders are flushed. A marked selected block
stays and serves the new frame's line 0.

A reset of the fill leaves a selected block where it is. A marked block that
was selected for line 0 of the frame in progress still serves that line 0,
across any number of fill resets, without moving N. A marked block selected
for a later frame is carried, and serves line 0 of the first frame with a
mapped line that starts after the reset. The source resends that frame's
block, which carries number 1 = N. While a carried block waits, the fill
skips that copy without writing it and without BLOCK_DROPPED, so that the
two never hold the ring together, and the blocks behind it follow the
carried block in the ring. A block in use by the line in progress is not
carried. It serves its line and is released at the line end.

A frame-start beat at the fourth rising edge of core_clk after the later of
fabric_rst_n and core_rst_n rises, or later, starts a frame after the reset,
and one during the reset or at the first two edges starts a frame before it
(or is lost, for a core reset). The third edge can go either way, because the
release passes a synchronizer. If a reset ends that close to a frame-start
beat, the source can't know which frame's block to resend first, and a block
resent for the wrong frame puts every frame on a neighbouring frame's maps
until the next fill reset.

For example, take a frame whose block 2 fails the header check. Lines 0 and 1
are exact. In the window before line 2 the head is block 3, whose index is
above 2, so line 2 gets no map. Block 3 is selected in the next window and
lines 3 onward are exact again. A frame with one block too few leaves its
last line without a map. A frame with blocks too many leaves the first of
them selected in the frame's last window, and it is released at the next
frame start. The others are stale from that frame start on. If the frame
start opens a mapped line, its line 0 gets no map, because the marked block
can only be selected after the line has begun, and it is then stale. Later
lines and frames are exact.

A marked block whose last beat arrives after its frame's line 0 has started
is stale in the next window and dropped, so only that line goes without a
map, and the next frame's marked block is selected as usual. The same holds
when the fill drops a frame's marked block: the mark is still counted, and
the blocks of the next frame are not taken for this one.

A line of other than 512 beats, or with a gap in valid between its line start
and beat 511, sets LINE_ERROR. The beat index saturates at 511, so beats
past 511 of a mapped line pop nothing, use v_d = 0 and G = 0, and take the
black of beat 511.

Black tracker
=============

Two fpn_black_tracker instances serve lanes 0 to 3 (bank 0) and lanes 4 to 7
(bank 1), each with one fpn_sram_256x128 (kit macro fakeram_256x128). Column
c = 8 x beat + lane. Word k of a bank holds beats 2k and 2k + 1 of its four
lanes, 16 bits each, at bits [16(4(beat & 1) + (lane & 3)) +: 16]. The stored
b is unsigned 12.4, the offset above BLACK_BASE in 1/16 DN. Each bank is read
on even beats, and on optical-black rows the updated word is written back on
an odd beat, so one single-port bank serves the read-modify-write stream.

The tracker updates on optical-black rows while TRACK_EN is set in the active
set, for beats 0 to 511 only, and only while the row has had no gap so far.
A word is written only if both its beats arrived in consecutive cycles. With
t = 16(raw - BLACK_BASE), signed, the update is:

::

   unprimed:  b' = sat(t, 0, 65535)
   primed:    b' = sat(b + ((t - b + dither) >>> s), 0, 65535)

Here s is TRACK_SHIFT (0 to 15), and dither is bits [s-1:0] of the lane's
LFSR (0 when s = 0). A clamp by sat sets BLACK_SAT.

The tracker starts unprimed after a core reset and after a tracker restart.
It becomes primed at the end of the first optical-black row that had all 512
beats without a gap, all written. Until then the lanes use BLACK_DEFAULT, so
no SRAM word is read before it was written and the power-up contents of the
banks never matter. A tracker restart happens at the frame start at which a
set with CTRL.TRACK_RESTART = 1 becomes active.

The dither keeps small errors from stalling the average. With a fixed
rounding term, a column whose error is below half a step never moves (at s =
6 that is up to 2 DN). A uniform dither over [0, 2^s - 1] makes the expected
step equal to the error over 2^s, so the column converges on average. Each
lane i has a 16-bit Fibonacci LFSR with next = {x[14:0], x[15] ^ x[14] ^
x[12] ^ x[3]} and seed 16'hACE1 ^ (i x 16'h1021). It is loaded with its seed
at a core reset and at a tracker restart, and steps once per beat that
updates the tracker in primed mode, including the last beat of an
odd-length row, whose word is not written. That beat's dither uses the value before
the step.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - ACE1
     - BCC0
     - 8CA3
     - 9C82
     - EC65
     - FC44
     - CC27
     - DC06

Dark scale
==========

fpn_dark_scale is sequential, runs in the core domain and finishes in under
100 cycles. It starts when a committed set reaches the core.

::

   d     = TEMP - TREF                      (signed 17-bit, 1/16 degC)
   T2    = TDOUBLE, or 1 if TDOUBLE is 0
   x     = floor(d * 256 / T2)              (signed, rounded toward minus infinity)
   i     = x >>> 8
   f     = x & 255
   p     = TBL[f>>4] + (((TBL[(f>>4)+1] - TBL[f>>4]) * (f & 15)) >> 4)   (Q1.12, 4096 to 8191)
   mprod = EXPOSURE * p                     (30 bits, 24 fraction bits)
   scale = i >= 0 ? (mprod << i) >> 12 : mprod >> (12 - i)

The scale saturates at 65535 and sets SCALE_SAT, and i > 15 with a non-zero
mprod always saturates. TBL[m] = round(4096 x 2^(m/16)):

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - TBL
     - 4096
     - 4277
     - 4467
     - 4664
     - 4871
     - 5087
     - 5312
     - 5547
     - 5793

.. list-table::
   :header-rows: 1

   * - m
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - TBL
     - 6049
     - 6317
     - 6597
     - 6889
     - 7194
     - 7512
     - 7845
     - 8192

With EXPOSURE = 16'h1000 and TDOUBLE = 112 (7 degC), a temperature offset d
of 112 gives scale 8192 (2.0), 56 gives 5793 (1.414), 40 gives 5241 (the
exact value is 1.2809 x 4096 = 5246.5) and -112 gives 2048 (0.5). The result
waits with the configuration it came from, and both become active at a frame
start once the scale is ready. The outcome of a frame start during the
computation is given in *fpn_corrector interface*, Where requests meet.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - core_clk
     - 1.0 GHz
     - 1.0 ns
     - everything except the two below
   * - fabric_clk
     - 800 MHz
     - 1.25 ns
     - write side of the map fill FIFO
   * - reg_clk
     - 100 MHz
     - 10 ns
     - register block, register side of the two register crossings

The three clocks are asynchronous to each other, and all three run at 200 MHz
in scan shift. Each has its own active-low reset port. Every reset goes
through fpn_reset_sync, which asserts asynchronously and releases through
two stages. The logic uses the synchronized resets synchronously, so every
functional register can be a scan flop. map_tready and reg_ack come from flops of
their own clock alone, so a reset changes them only at a rising edge of that
clock, as the source and the register master expect. A crossing is reset from both of its
sides, through a synchronized copy of the AND of the two ports.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Synchronized reset
     - Source
     - Resets
   * - core_rst
     - core_rst_n, on core_clk
     - core domain
   * - fill_fabric_rst
     - core_rst_n & fabric_rst_n, on fabric_clk
     - fabric side of the fill
   * - fill_core_rst
     - core_rst_n & fabric_rst_n, on core_clk
     - core side of the fill, ring space and block queue
   * - reg_rst
     - reg_rst_n, on reg_clk
     - register block
   * - cdc_reg_rst
     - reg_rst_n & core_rst_n, on reg_clk
     - register side of the configuration and status crossings
   * - cdc_core_rst
     - reg_rst_n & core_rst_n, on core_clk
     - core side of the configuration and status crossings

A fabric reset alone empties the fill FIFO and forgets the queued blocks and
the block being received. The blocks that frame control has taken stay
reserved in the ring until it releases them, so the line in progress and a
next line whose block is already selected keep their maps, and no new block
overwrites words that a decoder is still reading. This includes a block
that frame control takes at the edge at which the reset asserts: the fill
counts every take and drop that frame control issued, in reset or not, and
restarts its ring after the youngest block that is still taken. The fill
then restarts on the next frame-marked block. A core reset alone
clears the store, decoders, FIFOs, lanes, tracker and counters, returns the
active set to its reset values, and also resets the fill and both register
crossings. The block waits for the next frame start before it corrects again.
A register reset alone returns the registers to their defaults and resets
both register crossings, while the core keeps its active configuration. The
outcome seen at the ports is specified in *fpn_corrector interface*, Resets.

Every copy of a reset asserts at once, because assertion is asynchronous.
Each port must then stay asserted for three cycles of the slowest clock that
it reaches, so that every domain behind it, both sides of each crossing
included, applies the reset on at least three clock edges before its
two-stage release starts. This also holds in test mode, where the port drives
the logic directly. core_rst_n and reg_rst_n reach reg_clk through the
crossing resets, so each needs 30 ns. fabric_rst_n reaches fabric_clk and
core_clk only, and needs 3.75 ns, which is rounded up to 5 ns (four fabric_clk
cycles, and one period of the shift clock).

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 18 17 65

   * - Crossing
     - From, to
     - Structure
   * - map fill
     - fabric, core
     - fpn_async_fifo of 8 entries of 130 bits ({tuser, tlast, tdata}), Gray
       pointers through fpn_sync
   * - configuration
     - reg, core
     - staged set held stable by the waiting-writes rule, toggle request,
       copy into the pending set in one core cycle, toggle acknowledge
   * - status
     - core, reg
     - continuous snapshots of the event flags since the last snapshot, the
       counters, the active scale and PRIMED, with a toggle handshake

Every synchronizer is an fpn_sync of two flops. The paths into a first stage
are bounded by set_max_delay of at most 1.0 ns, the specification's limit
for crossings, instead of being cut.

Modes, scan and clock gating
============================

The two modes are func and shift. In func, scan_en and test_mode are 0. In
shift they are 1 by case analysis and every clock runs at 5 ns. There are 16
scan chains, each inside one clock domain, and their lengths agree within
about 10% except where a domain is too small to fill a chain of its own. The
chains are stitched by location after placement, so scan_out is tied to 0 in
the RTL and scan_in is unused there. Reset synchronizer and data synchronizer
flops stay off the chains. In test mode each reset port drives its domain
directly, so the tester controls every reset. fpn_reset_sync forms its output
as rst_out = stage2 & ~(test_mode & rst_n_in). Stage 2 is already set while
the port is low, so in test mode the output follows the port, and in
functional mode the port reaches the logic only through the synchronizer
(one gate, no multiplexer on the reset).

Every clock gate is an fpn_clock_gate (an ICG behind a wrapper) with scan_en
on its test enable. Each gate's enable is ORed with its domain's synchronized
reset, so a synchronous reset always reaches every register behind it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enable
   * - each lane slice
     - pix_in_valid, a valid beat in any pipeline stage, a busy decoder or
       FIFO, or reset
   * - register block
     - a request pending, or reset

A lane's gate stays open while any stage holds a valid beat, so the last
beats of a line leave at the fixed latency and not with the next line.

Below these gates, synthesis gates the clock of every group of registers that
shares an enable with the kit's ICGx2, in place of the enable multiplexer. The
groups are the decoders' queue words and values, the FIFO entries and the
lanes' input registers behind the slice gates, and the store's, fill's, fill
FIFO's and scale's registers on the free clocks. A group holds 4 to 12 bits,
and 861 gates hold 9,123 bits of the frozen RTL. The trackers keep their RTL
gates (a word, a low-word and a write gate under each tracker's own gate) and
get none from synthesis, and neither do the register block, frame control and
crossings. Synthesis ties the gates' test enables low, and the scan swap in the
layout puts every one on scan_en, so the chains shift through them as through
the RTL's gates. The equivalence proof takes each gate as the enable it
replaces.

Each of these gates drives its registers without a buffer between, so the tree
counts it as a sink at the leaves, and the layout sizes it for the 50 ps clock
transition (most end as ICGx4, whose output rises in about 45 ps into twelve
flops at SS). The gate delay, about 50 ps at SS and 25 ps at FF, puts the gated
registers' clock that much after the gate's own. So the enable must arrive
before the earlier clock and meet the gate's setup of about 60 ps at SS, and a
path from a register outside the group into it needs that much more hold,
which hold repair adds. The flow times the gates in both modes, because it
leaves scan_en free. With scan_en held at 1, as in sign-off's shift mode, the
timer passes no edge through a gate, so only sign-off times shift mode behind
them.

Floorplan
=========

The die is an L. Its bounding box is W by H, and the north-east quarter (W/2
by H/2) is cut out for the sensor receiver's lane alignment. The notch holds
no cell, row, wire, pin or strap. Utilization is the area of standard cells,
taps and macros over the core area of the L, without the notch. The box is
wider than it is tall, because the north-west quarter's height is set by the
map banks (see Sizes and margins, Area and outline). The outline is fixed at
RTL freeze, and release 2.0 sized it again (see Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Holds
   * - north-west quarter
     - map store in two rows of four banks (banks 0 to 3 to the west, 4 to 7
       toward the inner edge, each pair of columns facing a channel with its
       slot logic), fill FIFO and register block at the west edge, frame
       control and scale unit at the reentrant corner
   * - south-west quarter
     - lane slices 0 to 3 side by side, each a lane with its two decoders and
       FIFOs, and tracker bank 0 among them
   * - south-east quarter
     - lane slices 4 to 7 side by side, and tracker bank 1 among them

Maps run from the west edge into the store and down from each bank to its
lane, and pixels run north to south through each lane. The read buses of
banks 4 to 7 (64 data bits and the request lines, about 80 wires a bank) turn
the reentrant corner to reach the south-east lanes. This is the densest
crossing of the floorplan and it shares M5 to M7 with the clock trunks
there.

The macros sit in R0 or MY so that their M4 pins (on the macro's left edge
in R0) face the logic they serve. They are placed on the manufacturing grid,
with halos, and with no short rows beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Interface
     - Edge
     - Placement
   * - pixel in
     - both inner edges facing the notch
     - lanes 0 to 3 on the vertical edge, lanes 4 to 7 on the horizontal
       edge, flags at the corner
   * - pixel out
     - south
     - lanes 0 to 7 west to east, each lane's 16 bits under its slice
   * - map stream, register port
     - west, upper half
     - with fabric_clk, fabric_rst_n, reg_clk and reg_rst_n beside them
   * - test
     - west, lower half
     - scan_en, test_mode, scan_in, scan_out
   * - core_clk, core_rst_n
     - reentrant corner
     -

Signal pins are on M4 and M5. Signals route on M1 to M7, and M8 and M9
carry power. The grid has rails on M1 and M2, vertical M5 straps across the
whole core that tie the rails and reach the SRAMs' M4 pins, horizontal M8
straps, and vertical M9 straps with the block's supply pins on M9. Its vias
cross M6 and M7 only where M5 and M8 straps cross, so the clock trunks and
the corner buses keep most of those tracks.

The core_clk root sits at the reentrant corner, close to the centroid of the
L. Its trunks run north, west and east on M6 and M7 under a non-default rule,
and at least 90% of each clock's wire above its leaf buffers stays on those
layers. Leaves use M2 to M5. fabric_clk and reg_clk serve small regions at
the west edge and get local trees, whose trunks are held to M6 and M7 as
well.

Timing and power budget
=======================

Setup is judged at SS, 0.63 V, 100 C. The SDC sets a late cell derate of
1.11 (5% OCV plus 6% aging) and an early one of 0.95, nets at 1.05 and 0.95,
and 1.16 and 0.90 on the SRAMs. The SRAM Liberty has only a typical view
(0.7 V, 25 C), so every SRAM figure below is an estimate until a signed-off
corner model exists. Hold is met at SS and FF with 8 ps of uncertainty.
Transition is at most 80 ps on data and 50 ps on clocks at SS, and SLVT is at
most 32% of cells.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Budget
     - Derivation
   * - register to register, core
     - (1000 - 30) / 1.11 = 874 ps, about 870 ps of underated cell delay
       before the net derate
   * - SRAM clock to output
     - 218 ps typical x 1.16 = 253 ps (estimate), so read data is registered
       beside the macro
   * - pixel input
     - 1000 - 450 - 30 = 520 ps inside the block
   * - pixel output
     - 1000 - 500 - 30 = 470 ps inside, so pixels leave from a register next
       to the pin
   * - map stream input
     - 1250 - 550 - 30 = 670 ps inside
   * - register port
     - 10 ns - 4 ns, about 6 ns inside
   * - crossings
     - set_max_delay of at most 1.0 ns

Static IR drop is at most 2% of 0.7 V, 14 mV, on each rail. The block is flat,
so the whole 14 mV is measured from its M9 pins. The analysis takes 3 mW for
each 256x64 SRAM and 5 mW for each 256x128 SRAM (34 mW for the ten), and the
logic's power from the workload's activity.

Sizes and margins
=================

**Map stream.** The stream delivers at most 128 bits at 800 MHz, which is 1.6
64-bit words per core cycle. The fill writes one beat (two words) every core
cycle, 2.0 words a cycle, so the store never limits the stream.

**Block size.** A block of 56 groups is 896 words. At 1.6 words a cycle it
takes 560 of the 640 cycles of a line slot, so the source may idle one beat
in eight. That is 896 x 64 / (16 x 512) = 7 bits per value on average,
headers included. A substream has at most 55 code words (3,520 bits) for its
512 codes.

**Ring.** The ring of 128 groups holds two maximum blocks (112 groups) with 16
groups to spare, so the store double-buffers lines. While line L is corrected
from its block, block L + 1 is complete in the ring and block L + 2 is being
written. Block L is released when line L ends, and line L + 2 starts 128 + 640 =
768 cycles later. Block L + 2 must be queued about 31 cycles before that for
the pre-fill, which leaves about 737 cycles. A maximum block takes 560, so
the source keeps up with one block a line.

**Fetch latency and decoder buffer.** A decoder consumes at most 16 bits a
cycle, one word every 4 cycles, and its bank offers it one read every 4
cycles. Take a read issued in cycle i. rd_req is registered in i + 1, the
store's request register holds it from i + 2, the slot comes 0 to 3 cycles
later, and the word is read, registered beside the bank and loaded into the
queue, so it can be decoded from cycle i + 5 to i + 8 at the latest.

The queue holds words X, X + 1 and X + 2 (held or in flight) while X is
decoded. The step that leaves X lands at most 15 bits into X + 1, and the
read of X + 3 is issued in that cycle, one cycle before X is dropped. X + 3
is needed once the window reaches past bit 48 of X + 2, which is at least
64 - 15 + 49 = 98 bits later, 7 steps at 16 bits a step. The read is issued
in the cycle before the drop, so X + 3 is needed 8 cycles after its issue
at the earliest and is in the queue by then. A run of 16-bit codes at any
bit offset therefore never stalls the decoder, and the only steps lost are
the second steps of escapes. The margin is exactly zero at the worst slot
wait, so a transport register on the bank buses would need the fourth word
back. Without the early read the worst case is one cycle short, which the
decoder unit test shows.

**FIFO depth and escapes.** The decoder delivers one value a cycle and each
escape costs one extra cycle, so each escape in a line takes one value of
lead from the FIFO. The FIFO and its output register hold D + 1 values at
the line start, and a pop cannot take a value written in the same cycle,
which uses up one of them. Exactly D escapes in a substream's line are
therefore absorbed, and the next one underruns. With D = 8 as built, 9 values
are held at a line start, and the map encoder must keep every substream at 8
escapes or fewer in a line. Pre-fill needs the header fetch, the first code
word and the D + 1 values, about 31 cycles of the 128 idle cycles.

**Area and outline.** The plan started from about 8,000 um2 of cells (54,000
cells at about 0.15 um2) and 8,427 um2 of macros (eight 16.72 x 42 um and two
16.72 x 84 um). At 52% that is an L core of about 31,600 um2 in a box of
about 205 by 205 um, with quarters of 102.6 um. That box cannot hold the
store. Four bank columns take 66.9 um of the north-west quarter's width and
leave three strips of 11.9 um, while a strip needs rows of at least 14 um
and two halos of 1.08 um (16.2 um), or its rows get no taps.

The outline is therefore set by the banks' height. The north-west quarter is
two banks tall (84 um) plus a band of rows below them, and the width follows
from the netlist's area at 52%, so it moves a little with every synthesis
until RTL freeze. The synthesized netlist (74,006 cells) was placed with
bands of 28, 60 and 90 rows, and the 90-row band was taken, which makes the L
nearly square and shortens the clock trunks and the bank buses that turn the
corner. That run (runs/floorplan_outline_height.rst) gives:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - 90-row band
   * - die
     - 252.3 x 217.1 um
   * - notch
     - 126.1 x 108.5 um
   * - strips between the bank columns
     - 18.3 um
   * - utilization over the L at placement start
     - 52.3 to 52.4%
   * - north-west, south-west, south-east after placement
     - 75%, 55%, 41%

The north-west quarter ends above the planned 60% because the placer pulls
part of the decoders up to their banks. The routability check passes, so the
quarter was not widened.

**RTL freeze and outline.** The RTL is frozen at commit 5882e5d (the last
change set MAP_FIFO_DEPTH to 8), and the outline is fixed with it. Later RTL
changes need a reason from a report, a review or a failing test. Release 2.0
froze the RTL again at revision 02 and sized the outline again (see Revision
02 ECO and Release 2.0). The figures
below come from the first whole sign-off run on that RTL
(runs/signoff_first_pass.rst) and from scripts/utilization.py on its scan-swap
database, which is the placement start.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - At RTL freeze
   * - die box (width x height)
     - 245.376 x 217.080 um
   * - die area of the box, as sign-off reports it
     - 53,266 um2
   * - notch (north-east quarter of the box)
     - 122.688 x 108.540 um
   * - core area of the L
     - 37,970.5 um2
   * - utilization over the L at placement start
     - 52.4%

Cell count at synthesis
=======================

The planned counts are the specification's estimates. Both columns below
come from make synth at the slow corner with the same script, the first at
commit 9d075b2 with D = 12 and the second at commit 5882e5d with D = 8.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 22 22

   * - Unit
     - Copies
     - Planned cells
     - D = 12 (9d075b2)
     - D = 8 (5882e5d)
   * - map decoder
     - 16
     - 9,500
     - 28,048
     - 27,480
   * - map FIFO
     - 16
     - 9,000
     - 11,072
     - 7,904
   * - correction lane
     - 8
     - 28,000
     - 14,848
     - 14,864
   * - black tracker and dark scale
     - 1
     - 3,000
     - 6,107
     - 6,597
   * - map store and fill
     - 1
     - 2,500
     - 8,342
     - 8,228
   * - control
     - 1
     - 2,000
     - 4,146
     - 4,191
   * - slice glue and clock gates
     - 8
     -
     - 1,432
     - 1,512
   * - total cells
     -
     - 54,000
     - 73,995
     - 70,776
   * - registers
     -
     -
     - 17,043
     - 16,275
   * - area as synthesis reports it
     -
     -
     - 18,838 um2
     - 18,374 um2

The design is about 71,000 cells against the planned 54,000. The decoders
account for most of it. Each holds a four-word buffer and its read data
register, about 1,750 cells against the 600 planned. The store and fill
carry the crossing FIFO of 8 entries of 130 bits, and each tracker keeps
128-bit word registers (the word beside its bank, the even half and the
write-back word). The lanes came out at about half their estimate, which
makes up part of the difference.

Every FIFO entry costs about 50 cells in each of the 16 FIFOs (3,168 cells
for the step from 12 to 8), so the smallest accepted depth comes nearest
54,000, and MAP_FIFO_DEPTH was set to 8. The sign-off limits allow up to
108,000 cells. The specification asks that every cell serve the function and
rules out logic added to reach a size, so the planned size is corrected to the
measured one here instead of padding or cutting the design.

Since release 1.1, synthesis gates the clocks of registers that share an
enable (Modes, scan and clock gating). The same RTL then gives 61,471 cells
and 17,520 um2, because 861 clock gates stand in place of about 9,100 enable
multiplexers. The registers are the same 16,275.

Revision 02 ECO
===============

Release 1.2 changes one rule and the ID (*fpn_corrector interface*,
Revisions). A mapped line without a map raises MAP_MISSING and counts in
MISSING_COUNT only when the line is corrected, and ID reads 0x4650_4E02. It
was made as an ECO on the final layout of release 1.1, because chip
integration already held that layout, so its floorplan, pins, clock tree
and every placed cell stayed where they were.

**Revision 02 in the sources.** From release 2.0 on, revision 02 is the
RTL's own. The four patches of release 1.2 (RTL, model, cases and register
map generator) are applied to the sources, the test cases are made again
from the model, the bench runs missing_rule and missing_resets with the
others, and the planted fault that puts the old rule back must fail the
missing_rule run. The RTL is frozen again at that commit: the status rule is
the one that chip integration asked for and already holds in release 1.2, so
release 2.0 changes the layout (outline and spare gates) and not the
function. The ECO's patches, its layout script and its sign-off
configuration left the sources with it; release 1.2 is rebuilt from its own
commit. The rest of this section records how release 1.2 was made.

In release 1.2 the released RTL and layout scripts stayed as they were, and
make still rebuilt release 1.1's database. Every change of the ECO was a
patch (the RTL, the model, the bench, the cases and the register map
generator), which make applied to a copy of the sources in the build folder.
The patched RTL was synthesized by the same synthesis script, and its
netlist is what the ECO's layout had to equal. The ECO's layout script then
edited release 1.1's final database by hand: it added the cells below,
placed them in free sites beside the pins they join with every base cell
locked, routed only the nets whose pins changed, and ran the ECO stage's
repairs on those nets alone, with every other cell and net of the base held
dont_touch.

In RTL terms the change is one AND. In frame control, the event and counter
enable become map_missing & correct_en_now, where correct_en_now is the
pending set's CORRECT_EN at a frame start that takes it, and the active
set's otherwise. The queue's own uses of map_missing are left alone. In the
netlist, four gates read the inverted map_missing for the event and the
count, and they now read an OR of it with the inverted correct_en_now. The
D input of active_correct_en already holds correct_en_now, but it arrives
too late at SS (the first trial missed setup by 14 ps on the count), so the
ECO builds it again from copies of the four registers beside frame control.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Cells
     - Domain
     - Function
   * - NAND2, NOR2, AO21, OR2
     - core_clk
     - inverted correct_en_now from s0_frame_start, pending_ready,
       pending CORRECT_EN and active CORRECT_EN, then ORed with the
       inverted map_missing into the four event and count gates
   * - 5 OR4, INV
     - reg_clk
     - reg_addr is 0x0000, from the address input buffers
   * - AND2, AO21
     - reg_clk
     - at address 0x0000, reg_rdata bit 0 is cleared and bit 1 takes the
       read strobe that bit 0 carried, which turns 0x4650_4E01 into
       0x4650_4E02

The slew repair adds one buffer on the decode's wire from the address pins
to the register block. The decode is the shortest path from reg_addr into the
block, so it is padded with one hold cell to the worst hold slack at FF of
release 1.1's paths from reg_addr (56.6 ps on the project's own extraction,
into the COMMIT register). Without it the decode's slack was 46.2 ps. With it,
the FF timing model of the release 1.2 run gives reg_addr a worst hold constraint
of 30.3 ps against release 1.1's 28.6 ps (both at reg_addr[4], both on
sign-off's parasitics), 1.7 ps more, while the register port's worst, at
reg_wdata, stays at 57.6 ps.

The ECO's sign-off configuration includes the same locked limits and adds a
[frozen] table against release 1.1's final DEF as make builds it: ports,
pins, pin order, outline, placement (no base cell moved or removed) and the
clock tree are kept, and so are the power grid's M8 and M9. Its goals were
set from this plan before the first run: at most 20 cells added (12 gates
and up to 8 buffers that repair may add on their nets), no cell moved, and
at most 45 nets rerouted (35 nets whose pins change, and the buffers' nets).

A metal-only version of the change would keep every cell and fill in place,
so the 12 gates would have to come from spare cells placed in release 1.1,
which has none. It would have needed a spare set beside frame control (at
least a NAND2, a NOR2, an AO21 and an OR2) and one beside the register block
(five OR4, an INV, an AND2 and an AO21), or an ID built from tie cells that a
metal change can swap. ASAP7 has no metal-programmable filler, so a spare
set of about 20 gates in each region, inputs tied, would be the plan for a
later change of this kind.

Release 2.0
===========

Release 2.0 is a derivative of release 1.2 for the next tape-out. Its
function is revision 02, now in the RTL itself (see Revision 02 ECO), and
its ports, clocks, constraints and timing budgets are those of release 1.2.
The layout is new in two ways. The L is sized again for the specification's
52% starting utilization, which release 1.2 missed at 50.2% because its
outline was fixed at release 1.0 and the clock gates of release 1.1 then took
about 8,000 cells out of it. And the block gets spare gates, so that a later
change of the revision 02 kind can be made in metal alone.

**Outline.** Utilization is the area of the standard cells, taps, spare gates
and macros over the core area of the L, by scripts/utilization.py on the
scan-swapped database, which is the placement start. The script also gives
the figure without the spare gates, and both must lie within 51.8 to 52.4%,
so that the target is met by the function's own cells and not by the spares.
Release 1.2 had 10,619.4 um2 of cells and taps and 8,426.9 um2 of macros
there, over 37,970.5 um2 of core.

The width cannot give enough. The north-west quarter holds four bank columns
of 16.72 um, placed on the 0.432 um grid, and the three strips beside them are
16.85, 17.10 and 17.54 um wide. A strip needs rows of at least 14 um and a
macro halo on either side (16.16 um), or its rows get no taps. The half width
can therefore lose at most 2.16 um (five grid steps), which takes about 685
um2 off the core and leaves the middle strip at 16.24 um, with the bank
buses and the slot logic packed into it. The height is set by the two banks
of a column (84.1 um) and a band of rows below them, and only the band is
free. It was 90 rows because that made the L nearly square at release 1.0.
At 76 rows the box loses 7.56 um of height and the core 1,358.6 um2, and the
L stays close to square (245.4 by 209.5 um). So the height shrinks and the
width is kept. The band is rounded up to a whole pair of rows, so 77 rows
would give the same box, and 78 rows gave 51.7% without the spare gates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Release 1.2
     - Release 2.0
   * - band of rows below the bank columns
     - 90 rows (24.30 um)
     - 76 rows (20.52 um)
   * - die box (width x height)
     - 245.376 x 217.080 um
     - 245.376 x 209.520 um
   * - die area of the box
     - 53,266.2 um2
     - 51,411.2 um2
   * - notch (north-east quarter of the box)
     - 122.688 x 108.540 um
     - 122.688 x 104.760 um
   * - core area of the L
     - 37,970.5 um2
     - 36,611.9 um2
   * - cells and taps at placement start, spare gates apart
     - 10,619.4 um2
     - 10,609.2 um2
   * - spare gates
     - none
     - 105.9 um2
   * - utilization over the L at placement start
     - 50.2%
     - 52.28%, and 51.99% without the spare gates

The 2.0 column comes from make floorplan and make scan-swap on the
revision 02 netlist (61,417 synthesized cells). Once a layout of this outline
closes, the box stays as it is. scripts/check_floorplan.py fails a placement
start whose utilization, with or without the spare gates, is outside the
window. The locked limits cap the die at 51,411.2 um2, this box, fixed at
the second RTL freeze (releases 1.0 to 1.2 were held to 53,266.3 um2); the
release 2.0 layout meets that goal.

**Floorplan at the new size.** Every quarter loses 3.78 um of height and
keeps its width. The banks stay flush with the north edge in the same four
columns, so the strips keep their widths, and the band below the banks keeps
20.5 um of rows. The tracker banks stay flush with the south edge between the
second and third slice of each half, with 15.4 um of rows above their halo
against 19.1 um before. The lane slices keep their 25.4 um width and lose 4%
of their height. The grid keeps its pitches, so it has one M8 strap fewer (38
against 39), and the M9 straps and the block's supply pins are where they
were.

The pin groups keep their edges and their order. The groups on the west edge
and on the vertical inner edge are spread over a span that is 3.78 um
shorter, and the horizontal inner edge comes 3.78 um lower. The densest
group, the 219 map and register pins on the upper half of the west edge, has
a pitch of about 0.46 um for the 0.144 um (three M4 tracks) that each pin
takes, and the 64 pixel inputs of lanes 0 to 3 on the vertical inner edge
have 1.50 um. Pins on the south edge do not move.

In release 1.2 the worst setup paths were pix_in_valid into the slice clock
gates (a stem from the corner to all eight slices) and the low half of the
gain product inside each lane. The shorter L shortens the first stem by a
few um and leaves the second alone. Congestion was highest where the read
buses of banks 4 to 7 turn the reentrant corner. The buses keep their length
and the band under them loses 14 rows, so the north-west quarter is denser
after placement (73.7% against 73.4% in release 1.2). The placement
routability check is the gate for it, and detailed routing starts only when
global routing shows no overflow.

**Spare gates.** Eleven clusters are placed: one beside each pair of lanes
(at the centroid of the two lanes' datapath cells, which stand over their
pixel outputs) and one beside each of frame control, the register block, the
map store, the fill, each tracker and the scale unit (at the centroid of the
unit's standard cells). The clusters are made with the floorplan, unplaced.
After global placement each is laid out in rows 8.64 um wide around its
point, and legalization fits it between the cells already there. A point can
fall on an SRAM, since a unit's cells may stand on both sides of one (lanes 6
and 7 around tracker bank 1), and the rows then move sideways to the nearer
side of the SRAM's halo. The register block's cells are placed beside frame
control, so those two clusters stand side by side. A cluster
holds 45 cells and 5 tie cells, 4.8 um2, so the eleven take 53.1 um2. Up to
release 4.1 a cluster held 82 cells and 8 tie cells (9.6 um2, 105.9 um2 in
all). The frame-numbered map blocks after release 4.1 added about 56 um2 of
cells inside the locked outline and took the placement start to 52.52% with
the spare gates, over the 52.4% top of the window, so the mix was halved.
The start now reads 52.37% with them and 52.22% without. A cluster still
holds the register block's revision 03 fix, which took four NOR2, two AND2,
one OR2, one AOI22 and one flop.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell (RVT)
     - Count
     - Use
   * - NAND2x1, NOR2x1, INVx2
     - 6, 6, 4
     - gating a status event or a counter enable, inverting a select
   * - AND2x2, OR2x2, AO21x1
     - 3 each
     - the event and enable terms of the revision 02 kind
   * - OR4x1, AO221x1, AOI22x1
     - 3, 2, 2
     - address decode and read-data multiplexing
   * - XOR2x1
     - 2
     - a polarity or parity fix
   * - BUFx2, HB1xp67
     - 4 each
     - a slew buffer and a hold pad for the changed nets
   * - SDFHx1
     - 2
     - a retimed or delayed control bit, which can join a scan chain
   * - TIEHIx1
     - 1
     - a constant 1
   * - TIELOx1
     - 5
     - the tie of the cluster's inputs, one for each ten cells

Every input of a spare, including the flops' D, CLK, SE and SI, is tied low
through a tie cell of its cluster, and every output is open, so the spares
add no function. Cells and tie nets are dont_touch, so no repair sizes,
buffers or removes them. Sign-off's equiv and rtl checks and the project's
own proof of the placed netlist find the design equal to the RTL with them,
since nothing reads their outputs. Scan stitching skips dont_touch flops, so
the spare flops stay off the chains. They are scan flops all the same, so a
flop that an ECO brings into use can be put on scan_en and into the chain
that runs past it, and the block stays fully scanned. A spare flop is on no
clock net, so the tree builder never sees it, and the timer reports its 66
clock pins as unclocked, which is expected. A dont_touch flop on a clock net
would stop the tree builder.

A metal-only ECO keeps every cell, tap and filler where it is, and the M8 and
M9 grid with them. It cuts a spare's inputs off the tie net and wires the
spare's pins on M1 to M7 and their vias, since the cells' pins are on M1, and
it adds no cell, so only the BUFx2 and HB1 spares of the cluster can repair a
slew or a hold miss on the changed nets. A spare flop's CLK goes to an
ungated leaf net of its own clock, or to the leaf behind the same clock gate
as the registers that it works with. That adds one sink to a leaf of the
tree, so the ECO's sign-off configuration holds the base layers frozen (the
same cells in the same places, fill too) with the ports, pins, outline and the
M8 and M9 layers, lists the new sink against the clock tree, and the clock
slew of that leaf is checked again.

scripts/spare_list.py writes the list of spares for the hand-off set
(instance, cell, cluster, location, tie state). It fails if a spare is not
placed, an input is not on a tie net of its cluster, an output drives
anything, a tie net reaches another cell, a spare flop sits on a scan net, or
a cluster's mix or spread is off the settings.

Revision 03 ECO
===============

Release 2.1 changes CTRL.TRACK_RESTART and the ID (*fpn_corrector
interface*, Configuration and commit, and Revisions). Software that commits a
new set at every frame and leaves TRACK_RESTART at 1 restarted the tracker at
every frame, because the bit stayed in the staged set. In revision 03 the bit
acts once: it clears itself in the staged set in the first reg_clk cycle in
which COMMIT reads 0 after the core's copy, and ID reads 0x4650_4E03. The
change comes after the base layers of release 2.0 have gone to masks, so it
is made in metal alone, from the spare gates of release 2.0.

As in release 1.2, the sources stay at revision 02 and make still rebuilds
release 2.0 byte for byte. The RTL, the model, the scenarios, the interface
document and the register map generator are patches in eco/, which make
applies to a copy of the sources in the build folder. The patched RTL is
synthesized by the same script, and sign-off's equiv check proves the ECO's
netlist equal to that synthesis. eco/layout.tcl rewires release 2.0's final
layout, and signoff/fpn_corrector_rev03.toml judges it with the same locked
limits and a [frozen] table against release 2.0's final DEF.

From release 3.0 on, revision 03 is in the RTL, and the RTL is frozen again
there. The ECO's patches, layout scripts and configuration have left the
sources, release 2.1 is rebuilt from its own commit, and the bench's config
run carries the restart sequence that the ECO's own run held (see Bench
below). The rest of this section records how release 2.1 was made.

**In RTL terms.** The register side of the configuration crossing gets one
register, busy_seen, which follows COMMIT's busy and clears with the
crossing's reset. Busy falls only when the core's acknowledge of a copy
arrives, because a core or register reset clears the toggles on both sides
and busy_seen at once. copy_acknowledged is high when busy has just fallen,
masked while the crossing's reset is asserted, so it is high in the cycle in
which COMMIT first reads 0 after a copy. In the register block the staging
clock gate also opens in that cycle, and staged_ctrl[2] loads 0 then unless
a CTRL write completes in the same cycle. A write that waited on busy
completes in that very cycle, so its value stands. A commit lost to a core
reset produces no fall of busy, and the bit stays as written. A core reset
asserted within the cycle of the fall itself masks the clear, which the
interface leaves as a free order, since the copied set is lost with that
reset.

**On the spares.** Every cell comes from the register block's cluster. The
cluster stands just below the register block's read-data and staging logic
(its cells 2 to 7 um from the gates that they join), and the table gives the
mapping as eco/layout.tcl makes it. The script checks each tapped net against
its driver's name, cell type and inputs in release 2.0's netlist before it
edits anything. Polarities are proved by sign-off's equiv check against the
synthesis of the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Spare
     - Net driven
     - Function
   * - spare_registers_nor2x1_0
     - busy_seen_next
     - NOR of COMMIT's inverted busy (u_regs._0045_, from the XNOR beside
       the register block) and the crossing's reset, the D input of
       busy_seen
   * - spare_registers_sdfhx1_2
     - busy_seen_n (QN)
     - busy_seen, clocked from clknet_leaf_12_reg_clk, the leaf of the
       acknowledge synchronizer's second stage; SE and SI stay tied low
   * - spare_registers_nor2x1_3
     - busy_seen_live
     - busy_seen while the crossing's reset is released
   * - spare_registers_and2x2_0
     - copy_acknowledged
     - busy_seen_live and the inverted busy
   * - spare_registers_or2x2_1
     - staging_enable
     - the staging clock gate's enable (reg_req or rst) or copy_acknowledged,
       now on the gate's ENA
   * - spare_registers_nor2x1_4
     - restart_keep
     - NOR of the CTRL write term and copy_acknowledged, now the keep term
       (B2) of staged_ctrl[2]'s AO32
   * - spare_registers_nor2x1_2
     - id_low_zero
     - inverse of u_regs._0017_, the low address bits' part of the decode
       (B stays tied, so the NOR2 is an inverter)
   * - spare_registers_aoi22x1_3
     - id_miss
     - NAND of id_low_zero and u_regs._0018_ (the upper address bits all
       0), low at address 0x000 only (B1 and B2 stay tied)
   * - spare_registers_and2x2_5
     - id_read_term
     - input E of u_regs._0385_, the AND5 that gives the inverted bit 0 of
       the read value, now ANDed with id_miss, so bit 0 reads 1 at 0x000
       and ID reads 0x4650_4E03

Nine spares are used and 893 stay free. Three base pins change their net:
the clock gate's ENA, the AO32's B2 and the AND5's E. The first scheme took
the synchronized acknowledge at the QN of its second stage (DFFHQNx1), the
ID decode from u_regs._0012_ (an OR5 beside the west pins, 131 um of new
wire) and the ID bit at reg_rdata[0]'s D input (20 um away). On the stage's
own extraction at SS, that gave 202.8 ps of slew on the decode and 90.7 ps on
the QN, against the 80 ps limit, and 71.5 ps on the read-data nets. The
second scheme takes busy from the XNOR beside the cluster, the decode from
its two local halves and the bit one gate before the read-data mux, and its
worst changed net has 60.8 ps. The decode's OR of the two halves, u_regs._0067_, was
not usable either: it and its buffered copy run on M5 and M6.

**Clocking a spare flop.** busy_seen needs a register, so one spare
flop's CLK joins a leaf net of reg_clk. The chosen leaf is that of the
acknowledge synchronizer's second stage, whose QN feeds busy through one XNOR. The tree's
cells and places stay as they are. The leaf gains one sink, and its wire is
routed again on M2 to M4 (11.7 um before, 16.3 um after), so the arrivals
at its other 14 sinks move. Over all reg_clk registers the mean arrival at SS
went from 137.15 to 137.30 ps (sign-off's clock arrival figures of release
2.0 and of the ECO). Sign-off's clock_tree check reports
the new sink as a change, and the ECO's configuration lists that one flop
under the [frozen] table's except with its reason. An ECO that needs a flop
behind a clock gate would join the gate's leaf in the same way. The flop
keeps SE and SI on their tie net, so it is not on a scan chain. That leaves
one register of some 16,300 unscanned, and stuck-at faults in its small cone
are tested only through its neighbours.

**Metal only.** The frozen table keeps base_layers (the same cells in the same
places, fill too), ports, pins, pin_order, outline and clock_tree, and holds
the wires, vias and fill of M5 to M9 and of V4 to V8. The ECO changes M1 to
M4 and V1 to V3 only. Goals: cells_added, cells_removed, cells_resized and
cells_moved are 0, and nets_rerouted is at most 28, the 24 nets whose pins
change (9 new nets, 6 spare tie nets that lose pins, 8 base nets that gain
or lose a pin and the clock leaf) and a margin of 4 for neighbours.

The router moves the neighbours of the nets that it routes, whatever their
wire type. eco/layout.tcl therefore reads release 2.0's final DEF, makes the
netlist edits, writes the edited netlist's DEF with the changed nets
unrouted, and then turns every other net into a special net whose shapes are
special wires. In that session only the 24 changed nets are routed, on M2 to
M4, and nothing else can move. eco/splice_routes.py takes their routes from
that session and puts them into the edited netlist's DEF, and fails if a
changed net is missing, has other pins there, or uses a layer above M4. So
every other net keeps its wires exactly as release 2.0 has them.

**Bench.** Main's locked bench stays revision 02's. The ECO's configuration
runs the same locked testbench on the cases that the patched model makes in
the copy: each run names its case by the path from tests/cases to the copy,
and the workload run, for which alone the testbench prints the throughput,
reads the sources' own case, which eco/design.py checks is byte-identical to
the copy's. Sign-off takes twelve runs at most, so the new run,
track_restart_once, takes the place of line_errors, whose cases the patch
leaves unchanged and which catches no mutant that the others miss (escapes,
the first choice, alone catches two). The new run commits a set with
TRACK_RESTART = 1 and then two sets without it (one restart, CTRL reads 0
after busy clears), holds a CTRL write and an EXPOSURE write each to the
clear cycle (the first keeps its value, the second lets the bit clear), cuts
off a commit with a core reset while the previous set's scale still runs
(the bit stays), resets the register side (the bit reads 0), replaces a
copied set by a later one before its frame start (no restart) and writes
the bit again (a second restart). The optical-black level changes at every
frame, so each restart, or the lack of one, shows in the checked pixels. Two
planted faults must fail the run: the sticky bit of revision 02, and a clear
that any completing write stops.

**Timing.** Every new path is on reg_clk (100 MHz), so setup has some 5 ns to
spare (5,024.8 ps at SS, reg_addr into staged_ctrl[2]). Hold matters more. On
sign-off's extraction of the ECO's layout at FF, the tightest new paths are
the synchronizer's second stage to busy_seen (55.7 ps), busy_seen to
staged_ctrl[2] behind the staging clock gate (66.1 ps) and the read value
into reg_rdata[0] through the new AND2 (90.8 ps), all above the 12 ps bar,
so none of the spare HB1 cells is needed. The worst slew of a changed net is
58.7 ps at SS (the decode's AOI22), under release 1.2's margin of 66.7 ps.
The block's worst setup (+38.7 ps), hold (+13.5 ps at FF) and data slew
(63.4 ps) stay on the same paths as in release 2.0, which the ECO does not
touch (make eco-paths, after the ECO's sign-off run).

Release 3.0
===========

Release 3.0 adds a faster speed grade for the camera processor's next
product, whose sensors have a line slot shorter than 640 ns. The core then
runs at 1.1 GHz (909 ps), so a 4,096-pixel line of 512 beats takes 465 ns.
The tape-out ships one layout, built from revision 03's RTL, which signs off
twice: at 1.0 GHz against the specification's limits
(signoff/fpn_corrector.toml) and at 1.1 GHz against the grade's limits
(signoff/fpn_corrector_1100.toml). Every other target of the specification
holds for both grades.

**Clocking.** Only core_clk changes. fabric_clk stays at 1.25 ns and reg_clk
at 10 ns, and scan shift runs at 200 MHz. The port budgets keep the
specification's picoseconds outside the block, because the sensor receiver
and the ISP front end keep their own paths at the faster clock, so the time
left inside shrinks by the whole 91 ps. The crossings are bounded at one core
period, 909 ps. Uncertainty, derates, transition limits, the SLVT cap and the
clock-layer share are the specification's. IR drop is judged with the SRAMs
at 3.3 and 5.5 mW, the specification's power scaled with their access rate.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Budget
     - 1.0 GHz
     - 1.1 GHz
   * - register to register, core
     - (1000 - 30) / 1.11 = 874 ps
     - (909 - 30) / 1.11 = 792 ps
   * - pixel input, inside the block
     - 1000 - 450 - 30 = 520 ps
     - 909 - 450 - 30 = 429 ps
   * - pixel output, inside the block
     - 1000 - 500 - 30 = 470 ps
     - 909 - 500 - 30 = 379 ps
   * - map stream input and register port
     - 670 ps and about 6 ns
     - the same
   * - crossings and reset wires
     - set_max_delay 1000 ps
     - set_max_delay 909 ps

Each grade has its own SDC per mode (constraints/func_1100.sdc and
constraints/shift_1100.sdc differ from the 1.0 GHz files only in the core
period and the 909 ps bounds). Synthesis and every layout stage are built to
the grade's functional SDC, since it is the tighter one, and both sign-off
configurations judge the same final database. make signoff and make release
run both, with the own checks for each (GRADE=1100 points them at the
grade's run). The grade's bench runs all three clocks at the grade's own
periods, which the testbench takes from plusargs (1.25 and 10 ns, and
0.91 ns for the core, since the testbench's 1 ps resolution rounds the half
period), and reads the grade's cases in tests/cases_1100. So the power check takes
the grade's workload at the grade's clocks, and coverage, mutants and the
gate-level runs use that bench too (runs/grade_bench_1100.rst).

The no-underrun rule of *fpn_corrector interface*, Map stream interface, is
stated in core cycles and does not change: a mapped line needs at least 128
idle cycles before its first beat, which is a 640-cycle slot, 582 ns at
1.1 GHz. The map stream does not speed up with the core. At 800 MHz it
brings 1.45 words a core cycle at 1.1 GHz instead of 1.6, so a block of 56
groups (896 words) takes 616 of the 640 cycles of the slot, and the source
may idle about 17 fabric cycles in such a block (one beat in 26), not one
beat in eight as at 1.0 GHz (see Sizes and margins). The ring still keeps
up, since a maximum block takes 616 of the 737 cycles between a block's
release and the pre-fill of the block two lines on.

The cases are written in core cycles, so two of them are written again for
the grade (``python3 -m model.generate --grade 1100``). In blocks, a frame
of 32 maximum blocks comes from a source that idles one beat in 26, and
every block meets its deadline. The same frame at one beat in 20 misses
two deadlines. In missing_resets the fabric resets come at beat
100 of their line instead of 300. From beat 300 the testbench's source,
which finishes the block it was sending before it resends the next frame's
first block, needs about 840 ns for both, and the deadline is 774.5 ns
away at 1.1 GHz. The design takes the resent block at full rate, and no
pixel is wrong in that run. The grade's cases also check the rest of the
line in which a fabric reset comes exactly, which the locked 1.0 GHz cases
leave to latency and flag checks.

A slot under 640 cycles is outside the interface's promise. Its lines start
after fewer idle cycles, and pre-fill needs about 31 of them (in one bench
run at 1.0 GHz, 16 idle cycles underran and 24 did not). A substream that
underruns at its first beat stays empty for the rest of the line (see
Decoders and FIFOs), so a gap shorter than the pre-fill costs whole lines
of that substream, not only their first beats. No bench run has such a
slot.

**RTL changes.** Three classes of path were the nearest to failing in
releases 1.1 and 2.0, and each loses about 91 ps at the faster clock. Each
change below keeps the function, passes the locked bench, and is recorded
with the placed paths before and after it in runs/grade_1100_trial.rst.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path class
     - Before
     - Release 3.0
   * - difference x gain (gain_s6 to product_low_s7)
     - two partial products (20 x 7 and 20 x 6 bits) in stage 6, added and
       rounded in stage 7
     - four partial products of at most 4 multiplier bits in stage 6, added
       in pairs in stage 7, added and rounded in stage 8, clamp in stage 9,
       output register in stage 10
   * - pix_in_valid into the slice clock gates
     - the stage-0 input register behind the slice gate, whose enable took
       pix_in_valid straight from the port
     - the stage-0 register on the free clock, loading every cycle, and a
       gate enable of registered terms only (valid_s0 first)
   * - dark scale, remainder to work
     - the multiply step selected the exposure with remainder[12] in front
       of its 29-bit add, and INTERPOLATE read the table and its product
       in one cycle
     - the addend is selected one cycle ahead into its own register (the
       exposure itself for the first step, since the power's top bit is
       always set), and a LOOKUP state registers the table value and its
       step

The pixel latency is 10 cycles, fixed (the specification allows 12). The
extra stage sits after the difference, so the tracker's stages, the black
offset in stage 5 and the 16 idle cycles before a frame start keep their
meaning, and frame control delays the output flags to stage 10. The slice
gate now opens one edge later for a beat that finds the slice idle: the edge
that loads the input register no longer needs it, and valid_s0 opens it for
the edge that takes the beat into stage 1, as before. Every gated register
is still clocked in each cycle in which it takes a live value. The scale takes at most 73 cycles, against the 100 that
the interface allows before a frame start can take the new set.

The decode loop (a leading-one detect over the 16-bit prefix, the length add
and the 32-bit funnel shift) closes in one cycle at 909 ps without a change:
its worst placed path was +10.0 ps in the first trial, and on the frozen
RTL's layout it has +34.3 ps at SS, by the project's own timing on the 1.1 GHz
sign-off run's extraction.

**Outline.** The netlist at 909 ps has 4.0% more cell area than release
2.0's at 1.0 GHz (11,036.2 um2 of cells and taps against 10,609.2, spare
gates apart). Revision 03 alone, synthesized at 909 ps, filled release 2.0's
box to 52.42%, just over the window, and with the changes above the box gave
53.50%. The L is sized again as for release 2.0: width kept, pin groups on
the same edges in the same order, and the band of rows below the bank
columns grown from 76 to 84 rows. The first full pass had 86 rows, and the
frozen RTL, 214 cells smaller, left 51.79% there without the spares, under
the window.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Release 2.0
     - Release 3.0
   * - band of rows below the bank columns
     - 76 rows (20.52 um)
     - 84 rows (22.68 um)
   * - die box (width x height)
     - 245.376 x 209.520 um
     - 245.376 x 213.840 um
   * - die area of the box
     - 51,411.2 um2
     - 52,471.2 um2
   * - notch (north-east quarter of the box)
     - 122.688 x 104.760 um
     - 122.688 x 106.920 um
   * - core area of the L
     - 36,611.9 um2
     - 37,388.3 um2
   * - utilization at placement start, with and without spare gates
     - 52.28% and 51.99%
     - 52.34% and 52.06%

The specification's limits cap the die of both configurations at
52,471.21 um2, the box of this outline.

**RTL freeze.** The RTL is frozen at commit 14044f0 (rtl/ has not changed
since), and the outline that it fixes is the 84-row L of commit 2fe8a15.
The first full layout of that RTL was routed and judged by both sign-off
configurations (runs/first_pass_3_0.rst). A later RTL change needs a reason
from a report, a review or a failing test.

**Release.** The RTL did not change after the freeze, and no layout of this
release dropped below a bar, so the layout of the first full pass is the
release layout. Release 3.0 is commit 27b2c01: ``make release THREADS=8``
from a clean checkout rebuilt that layout byte for byte and gave SIGNOFF
PASS in both configurations at the release bars (runs/release_3_0.rst).

Release 4.0
===========

Release 4.0 is a cost-down derivative of release 3.0. The camera processor
carries two correctors, so every square micron of the block counts twice.
The function, ports, registers, latency (10 cycles), throughput (8 pixels a
cycle) and ID (0x4650_4E03) stay as they are, and the layout still signs
off at 1.0 GHz and at the 1.1 GHz grade. Release 3.0 (commit 27b2c01) stays
the released design until release 4.0 is signed off.

**Where the area goes.** runs/area_3_0.rst splits release 3.0's frozen RTL
by unit, by function inside a decoder and by the layout's added cells. Its
9,626.3 um2 of standard cells (63,885 cells, the SRAMs apart) hold 3,625.1
um2 of decoders, 37.7%, against 9,500 cells planned for all sixteen. In each
decoder the four-word queue and the read data register take 59% of the
area. They are 320 flip-flops, each with its load multiplexer.

Area recovery
-------------

Each candidate below was measured by synthesizing the changed unit alone
(``make unit-area UNIT=... UNIT_REV=...``, constraints/unit_1100.sdc at
909 ps), against the same unit at release 3.0's RTL. A lane slice holds the
lane, both decoders and both FIFOs, and the design has eight of them, so a
slice's saving counts eight times. The changes were tried in the order of
the table, each on top of the one before, and each kept one passed the
locked bench at both grades before the next.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Candidate
     - Saving (um2)
     - Setup at 909 ps
     - Power
     - Interface
   * - 1. The decoder's read data register. Both decoders of a slice
       registered the bank's word again, although the store registers it
       beside the bank. The queue now loads from the bank's register.
     - 403.5 (slice 893.9 to 843.5)
     - The bank bus now ends at the queue's load multiplexer, with a whole
       cycle for the wire. The window no longer takes a word from the read
       register, so the decode loop stays inside the slice.
     - 1,040 fewer flip-flops on the slice clocks
     - none; the word reaches the queue one cycle sooner
   * - 2. The decoder's buffer depth, four words to three, with the read
       issued one cycle before a certain word drop
     - 413.6 (slice 843.5 to 791.8)
     - A new path from the length add into the request logic. Placed, the
       decoder's worst path is +61.0 ps, into requests_open.
     - 1,024 fewer flip-flops
     - none while the stall bound holds (Sizes and margins, fetch latency)
   * - 3. The decoder's output register. The value stage writes the FIFO,
       and the request row is the last-requested group register itself.
     - 160.3 (slice 791.8 to 771.8)
     - The remainder and zigzag now end at the FIFO's slots. Placed worst
       +45.8 ps (map FIFO class).
     - 336 fewer flip-flops
     - Within the encoder's bound none. One value fewer is decoded
       during the pre-fill (ten, with the code register, against eleven),
       so a substream over the bound of 8 escapes whose first escape is
       the 11th value of its line now underruns (Decoders and FIFOs).
   * - 4. The store's request queue, two entries to one register and a
       pending bit per decoder
     - 83.9 (store 5,915.7 to 5,831.7 with its SRAMs)
     - none; the register stays the input register
     - 176 fewer flip-flops, their multiplexers and pointers
     - none
   * - 5. The width of the funnel shift
     - not tried; at most 417.5, the whole shift in 16 decoders
     - The shift is the first part of the decode loop. A narrower source
       means a queue of half words and a second alignment step inside the
       loop, whose placed slack at 1.1 GHz was +34.3 ps in release 3.0.
     - -
     - -
   * - 6. What a lane's dark and gain decoders could share
     - not tried; at most 435.4, all request and control logic in 16
     - The two start, flush and read the same groups, but each at the pace
       of its own codes. Shared counters would make one wait for the other.
     - -
     - A shared decoder would stall on the other map's escapes, so D
       escapes per substream could no longer be promised.
   * - 7. The FIFOs' storage and pointers
     - not tried; 1,038.1 in 16 FIFOs
     - -
     - -
     - D = 8 is the smallest depth allowed, and the D + 1 values at a line
       start are the least that absorb D escapes. The miss counter counts up
       to 512 misses and keeps the line aligned.
   * - 8. Layout: slew margins
     - not changed; 1,293.1 of repair buffers in release 3.0
     - -
     - -
     - The margins (16 to 19% of 80 ps) aim at the release bar of 66.7 ps,
       and sign-off read 66.2 ps, so there is no room to relax them.
   * - 9. Layout: hold target
     - not changed; 400.6 of hold cells in release 3.0
     - -
     - -
     - 12 ps at SS and FF (15 ps in the ECO rounds) serves the bar of +12
       ps at FF, and sign-off read +13.1 ps. 73% of the hold cells drive
       scan inputs alone, so a scan order within each clock leaf is the
       next candidate.

Candidates 1 to 4 were kept. Together they take the synthesized
standard-cell area from 9,626.3 to 8,594.1 um2, 10.7% less, with the same
synthesis settings and scripts/area_report.py (runs/area_4_0.rst). The unit
figures add up to 1,061.3 um2, a little more than the whole design saves,
because the whole is optimized across unit borders. Candidate 3 is kept
although it changes which lines underrun when a map breaks the encoder's
bound, since the interface promises exact lines only within it. Slew
repair buffers on long nets are few. The largest group in release 3.0 sits
on lane nets of fan-out 2 and a median span of 3 um, and the bank read
buses (409 buffers over spans of about 110 um) cannot be shortened while
the banks stay in the north-west quarter.

**Cell count.** The planned size is corrected to what the frozen RTL
synthesizes to, by the same script and settings as release 3.0's figures
(runs/area_3_0.rst and runs/area_4_0.rst, standard cells only).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Planned cells
     - Release 3.0
     - Release 4.0
     - Release 4.0 area (um2)
   * - correction lanes
     - 28,000
     - 17,848
     - 17,768
     - 2,548.1
   * - map decoders
     - 9,500
     - 24,272
     - 16,008
     - 2,445.7
   * - map FIFOs
     - 9,000
     - 6,792
     - 8,952
     - 1,261.1
   * - black tracker and dark scale
     - 3,000
     - 6,279
     - 6,236
     - 916.5
   * - map store and fill
     - 2,500
     - 4,626
     - 4,196
     - 908.9
   * - control
     - 2,000
     - 4,068
     - 4,055
     - 513.8
   * - standard cells
     - 54,000
     - 63,885
     - 57,215
     - 8,594.1

The FIFOs grew at the change in which the value stage began to write them
(0b0b077, 64.0 to 77.9 um2 a FIFO in make unit-area), while the decoders
shrank by more, so synthesis now counts part of that logic on the FIFOs'
side of the border. The block is planned at 57,215
standard cells and ten SRAMs from release 4.0 on.

**Outline.** The frozen RTL synthesizes to 57,225 cells and 16,849.7 um2
(8,594.1 um2 of standard cells), and it filled release 3.0's 84-row L to
only 48.3% at the floorplan. The L is sized again as before: width, pin
groups, their edges and order, the notch as the north-east quarter and the
spare clusters stay, and the band of rows below the bank columns shrinks
from 84 to 60 rows. The spare gates are 105.9 um2, about 1% of the cell
area, as before.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Release 3.0
     - Release 4.0
   * - band of rows below the bank columns
     - 84 rows (22.68 um)
     - 60 rows (16.20 um)
   * - die box (width x height)
     - 245.376 x 213.840 um
     - 245.376 x 200.880 um
   * - die area of the box
     - 52,471.2 um2
     - 49,291.1 um2
   * - notch (north-east quarter of the box)
     - 122.688 x 106.920 um
     - 122.688 x 100.440 um
   * - core area of the L
     - 37,388.3 um2
     - 35,059.2 um2
   * - utilization at placement start, with and without spare gates
     - 52.34% and 52.06%
     - 52.32% and 52.01%

The smaller core domain left 13,129 core_clk flops against 1,048 on
fabric_clk, so the stitching gave the fabric domain a second chain, chain
13. The settings now fix the chains of each clock (13, 2 and 1), and the
mode constraints time scan_in[13] and scan_out[13] on fabric_clk.

The specification's limits of both grades now cap the die at this box
(49,291.14 um2), and the first full pass was judged while they still held
release 3.0's box (52,471.21 um2).

**RTL freeze.** The RTL is frozen at commit fc79cf9 (the store's request
register, the last of the four area changes), and the outline that it fixes
is the 60-row L of commit f622803, with the scan chains by clock of commit
d776911. The first full layout of that RTL was routed and judged by both
sign-off configurations (runs/first_pass_4_0.rst). A later RTL change needs
a reason from a report, a review or a failing test.

**Layout closure.** The RTL did not change after the freeze. The first
pass met every bar but the data slew (68.9 ps against 66.7 ps), and its
setup repair behind the tree had resized 51,165 cells for three failing ends.
Three flow changes closed the layout on the same outline (run records Setup
repair behind the tree and the data slew, release 4.0, and Scan order by
clock leaf):

* Placement repairs slew again after its setup repair, and the setup
  repairs after placement change only the cells of failing paths. The
  tree stage now resizes a few dozen cells and inserts no setup buffer.
* The scan chains are ordered by clock leaf behind the tree, with the same
  ports, clocks and lengths. Hold cells fall from 5,726 to 2,319.
* The ECO round sizes up the buffers that drive long runs on M6 and M7,
  where sign-off's extraction reads about 7% more wire capacitance than the
  flow's. The ECO's slew margin stays at 17%, since wider margins cost setup.

**Release.** The RTL did not change after the freeze, and the layout of
the flow at 4c65b7a met every release bar in both grades, so it is the
release layout. Release 4.0 is commit f626391: ``make release THREADS=8``
from a fresh clone rebuilt that layout byte for byte (final.def
c6ebfe81...) and gave SIGNOFF PASS in both configurations at the release
bars (runs/release_4_0.rst). The open items are the design review's R5-1,
R5-5, R5-7, R5-10, R5-13 and R5-14.

Release 4.1
===========

Release 4.1 is a layout revision of release 4.0 from the same RTL (frozen
at fc79cf9), with the same outline, pin groups, scan chains by clock,
bench, cases and limits. It answers three points of release 4.0's layout
that chip integration would question.

* fabric_clk and reg_clk had 84.3% and 88.0% of their trunk wire on M6 and
  M7 alone, under the 90% that the specification asks of the clock wire,
  because the detailed router took runs between close pins down to M4 and
  M5. The route stage and the ECO round now hold every trunk net to M6 and
  M7 in both routers, and the own check judges each clock alone (run record
  Clock trunks on M6 and M7, release 4.1).
* A logic gate drove 41 um of M7 to bank 6's chip enable, because the placer
  put it among its inputs and the slew repair buffered the net far from it.
  Placement now buffers such nets beside their driver, and the ECO's
  long-run step strengthens any kind of driver (run record Long upper-layer
  runs, release 4.1).
* The worst paths of the released layouts are on record
  (runs/worst_paths.rst, Release 4.0 and Release 4.1).

A trial that held the scan hops short saved 81 of the tree stage's slew
buffers but cost hold cells and setup, so the scan order stays release
4.0's (run record Scan hops held short (release 4.1 trial)). Two planted
faults of the 1.1 GHz grade now change only the pixels after a fabric
reset's cut point (run record The 1.1 GHz grade's bench at its clocks).

**Release.** Release 4.1 is commit 81d4554. Its release run from a clean
checkout built final.def 13442775..., the same file as the candidate layout
built at 7c3d609 and as a first release run at 6d17564, and signed it off
in both configurations at the release bars (run record Release 4.1 at
81d4554). The commits between 6d17564 and 81d4554 changed the own checks,
the layout hook's status, the route stage's messages, the ECO's long-run
step and the recorded sign-off figures, and none of them changed
final.def. The open items are the design review's R5-1, R5-5, R5-7,
R5-10, R5-13, R5-17, R5-18 and R5-21.
