Mutant survivors of the bench
=============================

The last whole sign-off run left seven mutants alive: three of the 30 drawn over all modules and four of
the 20 drawn in control logic. Its report read::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

For each survivor, what it changes and when was worked out from the RTL, and the reasoning was checked in
simulation on a copy of the RTL outside the repository with the mutation made by hand in the one instance
that the draw names. Two survivors change the ports in a case the bench did not reach, and the bench now
catches both. One is equivalent to the RTL, and the equivalence checker proves it. Four stay open: two
believed equivalent but not proven, one neither caught nor proven, and one that changes the ports only in
a timing that the specification leaves free.

.. list-table::
   :header-rows: 1
   :widths: 7 26 34 33

   * - Mutant
     - Place
     - Change
     - Answer
   * - 20
     - fpn_map_decoder.sv:319, slice[4] dark decoder
     - requests_open[1] stuck at 0 in the busy term
     - caught by the escapes run (pause frame)
   * - 26
     - fpn_map_decoder.sv:304, slice[2] gain decoder
     - bit 11 of ``12'hFFF << rice_k`` stuck at 1
     - open, see below
   * - 29
     - fpn_map_decoder.sv:157, slice[3] gain decoder
     - values_left[7] stuck at 0 in the issue term
     - open, see below
   * - 90
     - fpn_status_cdc.sv:99
     - the copy condition of status_primed stuck at 1
     - open, see below
   * - 97
     - fpn_map_decoder.sv:97, slice[5] dark decoder
     - bit 6 of ``values_left - 10'd1`` inverted
     - proven equivalent
   * - 98
     - fpn_regs.sv:145
     - write_complete stuck at 1 for staged_ctrl
     - caught by the register reset run
   * - 101
     - fpn_config_cdc.sv:120
     - accept inverted for pending_temp
     - open, see below

Caught by new scenarios
-----------------------

**98.** With the condition stuck, CTRL takes ``reg_wdata[2:0]`` at every edge of the staging clock
whose request addresses 0x004, reads included. The bench drives the write data to 0 during a read, so
a read of CTRL returns the old value and leaves 0 behind. The bench read CTRL only once after each write,
and always wrote the whole set before a commit, so the change never showed. The register reset run now
reads every staged register twice at its end. The second read of CTRL gives 0 instead of 3.

**20.** busy keeps the lane slice's clock gate open while a decoder has reads in flight. With bit 1 of
requests_open lost, busy drops when exactly two reads are open. If nothing else holds the gate open,
the slice clock stops, the two words come back unseen and requests_open stays at 2. The next start then
counts two stale reads and drops the header and first code word of the next block, so the lane's dark
values are wrong from that line on.

The slice is idle with reads open only when a decoder finishes its block while no pixel is in the
pipeline. A decoder is normally ahead of its lane, and every flush comes with a pixel beat that holds
the gate open for nine cycles, long enough for every read in flight to come back. The case arises when the decoder
is behind after misses (more than D escapes in its line) and the pixels pause a few beats before the
line end: it then decodes the rest of its block in the pause, with reads of the padding words still
open when it finishes. Whether two reads are open at that moment depends on where the last reads fall
in the store's 4-cycle slots. Two endings (eleven escapes, or nine escapes and four 16-bit codes) were
therefore built that each hit in two of the four phases, and every line starts one cycle later than the
one before. The escapes run ends with a frame of eight such lines in lane 4 and a plain line after them.
Moving the whole frame by one, two or three cycles still caught the mutant in scratch runs.

Proven equivalent
-----------------

The patches in ``tests/mutants`` make each mutation in the module, so in every instance, and
``tools/mutant_equivalence.sh`` applies one to a copy of the RTL in ``build/mutants``, synthesizes the
mutated copy and proves it against the RTL as committed from the reset on, with registers free. A
proof of the module covers the one instance of the draw, and where the module's ports are unchanged the
top's ports are too, because the other instances and modules see only those ports.

**97.** Inverting bit 6 of the decrement moves values_left through other values, but from 512 it still
reaches 0 after exactly 512 steps and never before, and values_left is read only as ``values_left !=
10'd0``. The mutated count equals the true one with bit 6 flipped on odd counts. The checker found this
relation on the decoder alone::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with
    registers free (not paired one to one), assuming the run starts from a reset, 4 ticks of clk: rst=1; ...

Open
----

**26.** The remainder mask differs only for k of 12 to 15. The fill drops every block with a header k
above 11 (the blocks run sends one and checks BLOCK_DROPPED), and a decoder reads only queued blocks,
whose groups no fill write may touch until they are released. So k is at most 11 whenever a value is
formed, and no way to the ports was found. There is no proof. On the decoder alone the header is a free
input and the checker finds the difference (val_data[10], exit 1). On the top the header comes out of
the map banks, which the checker takes as boxes with free outputs, so no proof there can hold k below
12 either.

**29.** No read is issued while values_left is exactly 128, at the 384th value of a block. That delays
one read by a cycle, or holds reads back while the decoder waits at 128. When the lane pops every cycle
the queue holds or has in flight three words, twelve cycles of 16-bit codes, and a read delayed by a
cycle comes back at most four cycles late, within the nine cycles that *fpn_corrector plan*, Sizes and
margins, leaves for a read. A decoder waiting at 128 with an empty queue would have to have used bits
faster than the store delivers them, 16 a cycle, which no code does. Runs of 16-bit codes through the
384th value, after seven and after eight escapes, passed on the RTL and on the mutant alike. On the decoder alone the
checker finds the delayed read (rd_req, exit 1). On the whole top it used up its 2400 s budget without
an answer (exit 2).

**101.** pending_temp takes staged_temp in every core cycle but the one in which the core accepts a
commit, where the RTL takes it. The scale unit reads temp only in the cycle after the accept, when it
starts, and the mutant then holds staged_temp of the cycle before the accept. The staged set cannot
change between the two, because a staged write completes only while COMMIT is not busy, and busy lasts
from the request toggle until the acknowledge has come back. A register reset asserts the core side's
crossing reset at once, before the staged registers reset at the next reg_clk edge. It is therefore
believed equivalent, but the argument needs fpn_regs and fpn_config_cdc together, and the smallest
instance that holds both is the top. There the checker ran out of a 2400 s budget (exit 2), on the proof
script's synthesis of the mutated copy and on the project's synthesis alike, and of a 3600 s budget on the
proof script's, where it found no relation for 120 register bits. It adds that the proof may hold with
registers that no reset sets chosen after the reset, a weaker claim that was not run.

**90.** status_primed follows the core's snapshot on every edge of reg_clk instead of only when a
snapshot arrives, so PRIMED changes up to two reg_clk cycles early. After a register reset with the
tracker primed, the mutant shows PRIMED at the edge at 3,298 ns and the RTL at 3,318 ns in a scratch
run. A read held across the reset is served at 3,298 ns and reads 0 in both. The bench leaves one idle
cycle after an acknowledge, so its next read is served at 3,328 ns and reads 1 in both. Only a read
started right in the cycle after the acknowledge, served at 3,318 ns, tells them apart. The
specification says when the first snapshot after a reset may arrive only as "at most 16 reg_clk cycles",
so a check there would hold the crossing to its present latency rather than to the specification. It
was left out, and the mutant is not equivalent, so no proof applies either.

Mutant check afterwards
-----------------------

The run was made on commit a535223 with::

    signoff run -j 4 -D build=build signoff/fpn_corrector.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

It took 5 minutes 11 seconds at four threads and drew the same 50 mutants as before, with the same
numbers at the same places. Its report gave::

    PASS  bench        15 of 15 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 310 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
        note: survivor 26 (all): rtl/fpn_map_decoder.sv:304: bit 11 of '12'hFFF << rice_k' stuck at 1, ...
        note: survivor 29 (all): rtl/fpn_map_decoder.sv:157: slice[3].u_slice.u_gain_decoder.values_left[7] stuck at 0 ...
        note: survivor 90 (control): rtl/fpn_status_cdc.sv:99: 'request_synced != acknowledge_toggle' stuck at 1 ...
        note: survivor 97 (control): rtl/fpn_map_decoder.sv:97: bit 6 of 'values_left - 10'd1' inverted ...
        note: survivor 101 (control): rtl/fpn_config_cdc.sv:120: u_config_cdc.accept inverted ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - caught of 30, all modules
     - 27
     - 28
   * - caught of 20, control
     - 16
     - 17
   * - survivors proven equivalent by the project's own proof
     - 0
     - 1 (97)
   * - line coverage
     - 99.78%
     - 99.78%
   * - branch coverage
     - 98.98%
     - 98.98%
   * - all ten runs together (sign-off's simulation time)
     - 2.5 s
     - 3.8 s

Sign-off still counts 97 as a survivor, because its own proof gives up after about a minute. It
replaced mutant 6 by its own proof in both runs.

What was not done
-----------------

The bench and the mutant check ran on the RTL only. The gate-level runs of the new scenarios came later,
in the release run's gatesim check, which passed every run on both netlists (release_1_0.rst). The pause frame catches mutant 20 through timing that
depends on the store's slot phases. A change in the escapes run before the frame moves those phases, and
only shifts of one to three cycles were checked.

It was also seen that *fpn_corrector interface*, Map stream interface, promises lines without underruns
whenever a block arrives before the previous mapped line ends, while the decoders fill their FIFOs in the idle cycles between lines. In a
scratch run with 16 idle cycles before each mapped line, and blocks of 39 groups that were all complete
in time, every beat of the three lines after the first missed its map values. With 24 idle cycles and
more the same lines were exact. The specification asked for 16 idle cycles before a frame start only and
gave no least idle time between mapped lines. It now states that the no-underrun condition holds for a
line that keeps the 640-cycle slot, with at least 128 idle cycles before it, and what was seen with
shorter gaps.

Release 4.0
-----------

The area recovery changed the decoder and the store, so the check draws other mutants in them, and
the numbers of the draw moved. The run on commit fc79cf9 (runs/area_recovery_4_0.rst) and the whole
1.0 GHz runs of the first pass left six alive::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
        note: survivor 20 (all): rtl/fpn_map_decoder.sv:298: ...requests_open[1] stuck at 0 in 'requests_open != 3'd0', in the logic of ...busy
        note: survivor 26 (all): rtl/fpn_map_decoder.sv:291: bit 11 of '12'hFFF << rice_k' stuck at 1
        note: survivor 29 (all): rtl/fpn_map_decoder.sv:150: ...values_left[7] stuck at 0 in 'values_left != 10'd0', in the logic of ...issue
        note: survivor 90 (control): rtl/fpn_status_cdc.sv:99: 'request_synced != acknowledge_toggle' stuck at 1
        note: survivor 99 (control): rtl/fpn_map_decoder.sv:86: bit 6 of 'values_left - 10'd1' inverted
        note: survivor 103 (control): rtl/fpn_config_cdc.sv:138: u_config_cdc.accept inverted

26, 90, 99 (97 above) and 103 (101 above) are the mutations of release 3.0 at their new lines, with
the same answers. 99 is the one proven equivalent. Two change their answer:

**20 (new survivor).** The change and its effect are as above. The escapes run's pause frame caught
it in release 3.0 through the timing of its last reads against the store's slots. The queue now loads
a cycle sooner and holds one word fewer, so at the end of those lines the open reads are no longer
exactly two, and the locked bench does not reach the case. It is not equivalent. The decoder unit test
(tests/decoder_unit) now clocks each lane's decoders through the slice's clock gate and flushes a
decoder with exactly two reads open while the lane is idle. It requires every read to come back
within 8 cycles after a flush, and the copy with this mutation fails there in all six seeds.

**29 (open, no longer believed harmless).** No read is issued while values_left is exactly 128. The
argument above rested on three spare cycles in the read latency, and release 4.0 has none (*fpn_corrector
plan*, Sizes and margins). A read due in that one cycle goes out at the word drop instead, and with
16-bit codes from there and the worst slot wait the decoder loses one step, which costs one FIFO entry
for the rest of the line. A line with 8 escapes in that substream would then miss values from its
eighth escape to the line end. The locked bench has no such line. The decoder unit test has four directed lines in which the 385th value
leaves its word 12 to 15 bits into the next one among 16-bit codes, at every slot phase, and the copy
with this mutation loses one step in each of the 16 decoders in every seed.

Both mutations are broken copies in ``make decoder-unit-broken``, which passes only when each of them
fails the unit test. The sign-off check counts them as survivors all the same, since it runs the
main bench alone, and that bench is locked. The patches in ``tests/mutants`` were made again for the
changed decoder.

Two one-line faults after release 4.1
-------------------------------------

Two one-line faults passed every run of both grades on the RTL after release 4.1 (2d1e927). Neither is
in sign-off's draw. Each shows at the ports of fpn_corrector, and a new run now fails on each. The
patches in ``tests/mutants`` (fill_beat_valid_kept.patch and tracker_write_load_or.patch) make them.

**The fill's beat register kept over a fill reset** (fpn_map_fill.sv, ``beat_valid <= 1'b0`` removed
from the reset branch). A beat that waits in the beat register when a core or fabric reset reaches
the fill is kept through the reset. After the reset the fill hunts for the next frame-marked beat,
so a kept beat without the frame mark is thrown away, as the RTL does. A kept first beat of a marked
block instead starts a block after the reset. *fpn_corrector plan*, Clocks and resets, says that the
reset forgets the block being received and that the fill restarts on the next frame-marked block.
The case needs a marked block's first beat in the beat register as the reset comes. Such a beat
waits there for more than a cycle only while the ring has no free group. The twelve runs pass on the
copy with the fault, so none of them reached that case.

The held_beat_reset run makes that wait. Frame B's blocks of 56, 40 and 32 groups fill the 128-group
ring once frame A's line has released its block. Frame C's marked block then waits at its first beat
until frame B's line 0 ends. Frame B waits at a trigger, and the core reset falls 20 core_clk cycles
after the source has sent that beat. The source finishes the block, which the fill must discard, and
sends frame B's blocks again. Frames B and C must be exact, with no block dropped. With the fault, every
beat of frame B's three mapped lines is wrong, and the testbench stops at 2,004 errors (2,002 at 1.1
GHz). At 1.0 GHz the same copy still fails with 300 cycles in place of 20, so the beat had been held all
that time and was not caught in passing.

**The tracker writing a word on its even half alone** (fpn_black_tracker.sv, ``write_load = pair_s5 |
low_loaded`` in place of ``&``). *fpn_corrector plan*, Black tracker: a word is written only if both
its beats arrived in consecutive cycles. With the fault, an even beat that ends a row's update starts
a write in the next clocked cycle. The write puts that beat's update in the even half, and in the odd
half a value formed from what stage 5 then holds. In the earlier runs one OB row stops its update
after an even beat on a full-length row: the gap before beat 101 in frame 3 of the tracker run. It
comes on an unprimed tracker, just before a full row that writes every word again. The short and long
OB rows of the tracker and line_errors runs (200, 300 and 520 beats) end their updates on odd beats.
The only other such rows are short rows of unchecked random beats in reset_min, sent for a start from
an unknown state.

The tracker_pairs run primes the tracker with a full row. In the next frame it sends a 301-beat row and
then a full row with a gap before beat 101, both 60 DN brighter, at s = 2. Words 150 and 50 must keep
the first row's values, and the mapped line after the rows is checked there. With the fault, four beats
of that line fail, in both banks:

* beats 100 and 300 (even halves) in five and six of their eight pixels, by 10 to 15 DN at the output;
* beats 101 and 301 (odd halves) in eight and seven pixels, by 2 to 2,026 DN.

**Where the runs are.** design.json's bench already has the twelve runs that sign-off allows, and the
cases of both grades' runs are locked, with the READMEs of their folders. The two runs are therefore
an extra bench of the same testbench in both sign-off configurations. Their cases are new folders in
tests/cases and tests/cases_1100, made by the generator with the others, and they are the same in both
grades. The locked READMEs do not describe them; this record and the generator's scenarios do. An extra bench counts for the coverage and mutant checks, whose
runs must all pass on the RTL. It does not count at a release run, where design.json's runs alone
count. So a release run judges neither fault, and no planted fault of the sign-off configurations
names them.

**How each catch was seen.** Each patch was applied to a copy of the RTL outside the repository. The
testbench was built with Verilator, with the options of sign-off's bench check, and run on both new
runs and on the twelve runs of each grade. It was run for the RTL and for each copy, at 1.0 GHz and at
1.1 GHz with the grade's clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - RTL
     - beat register kept
     - tracker write on even half
   * - tracker_pairs, both grades
     - pass
     - pass
     - fail, 4 beats
   * - held_beat_reset, both grades
     - pass
     - fail, 2,004 / 2,002 errors
     - pass
   * - the twelve runs of each grade
     - pass
     - pass
     - pass

The sign-off function checks were then run on the files of commit 37f4375::

    make bench THREADS=8
    signoff run -j 8 -D build=build signoff/fpn_corrector_1100.toml --only lock,design,bench,coverage,mutants,rebuilt --out build/signoff/bench_1100_full

Both passed. Their figures are the same as before the two runs:

* lines 99.79% and branches 98.99% in each grade;
* 27 of 30 and 17 of 20 mutants caught in each grade;
* survivors 21, 27 and 31 of all and 90, 99 and 104 of control at 1.0 GHz, as in the whole run at
  5d7a75f;
* survivors 20, 21 and 27 of all and 90, 99 and 104 of control at 1.1 GHz.

The design, bench, coverage and mutant checks of the 1.1 GHz grade on a clone of 2d1e927 gave the same 1.1 GHz figures and survivors. The 1.1 GHz
draw does not hold 31. Mutant 20 (frame_fresh's reset value inverted) is proven equivalent by sign-off
in the 1.0 GHz run, and its proof gave no answer in time in both 1.1 GHz runs. Sign-off notes that, by
design.json's runs alone, these figures round to the same 99.8%, 99.0%, 90% and 85%.

What was not run: gate-level runs of the two new runs, a fabric reset in place of the core reset in
held_beat_reset, and the whole sign-off runs. The RTL, constraints and flow did not change, so the
layout and its figures stand as recorded at 5d7a75f.