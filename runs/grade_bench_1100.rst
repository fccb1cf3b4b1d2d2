=======================================
The 1.1 GHz grade's bench at its clocks
=======================================

Until release 3.0 the testbench derived fabric_clk and reg_clk from the core
period (1.25 and 10 times), so the 1.1 GHz grade's runs had them at 1.136 and
9.09 ns and the power check could not take that workload at the grade's own
1.25 and 10 ns. The testbench now reads optional plusargs:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Plusarg
     - Effect
   * - ``+fabric_period_ns=P``
     - fabric_clk period in ns (default 1.25 times the core period)
   * - ``+reg_period_ns=P``
     - reg_clk period in ns (default 10 times the core period)
   * - ``+cases=FOLDER``
     - folder that holds the runs' scripts (default tests/cases)

design_1100.json gives every run of the grade ``+cases=tests/cases_1100
+fabric_period_ns=1.25 +reg_period_ns=10``, and sign-off adds
``+period_ns=0.909``. Nothing else in the two testbench files changed.

1.0 GHz runs before and after
=============================

``signoff run --only lock,design,bench`` of signoff/fpn_corrector.toml ran
on the testbench before the change (a5bd9b4) and after it, each in a build
folder of its own at 4 threads. Both gave bench 17 of 17 and the figures
bench_latency_cycles=10 and bench_pixels_per_cycle=8. The twelve run logs are
the same line for line, verdicts, NOTE and FIGURE lines and the clock probe's
periods included, apart from the simulator's wall-clock lines and the source
path printed with ``$finish``.

1.0 GHz cases at the grade's clocks
===================================

With the new periods and the 1.0 GHz cases, 11 of the 12 runs passed.
missing_resets failed on two source deadlines and no pixel::

    ERROR map 8996.4 ns: block 2 (line0) completed after its deadline, pixel event 20
    ERROR map 21723.9 ns: block 6 (line0) completed after its deadline, pixel event 47
    NOTE test missing_resets: 14848 beats sent, 0 pixel errors, 2 map errors, 0 control errors

Both blocks are the next frame's first block after a fabric reset at beat 300
of a mapped line. Its deadline is the end of the frame's last mapped line, 852
core cycles after the reset: 852 ns at 1.0 GHz and 774.5 ns at 1.1 GHz. The
testbench's source first finishes the block it was sending when the reset came
(up to 41 groups, 328 beats, which the fill discards), then resends the
frame-marked block (41 groups, 410 ns at 800 MHz). The design took the
resent block at full rate: the source restarted at 8,586.4 ns and the block
was complete at 8,996.4 ns, 328 beats of 1.25 ns. About 840 ns of source time
fits the 852 ns at 1.0 GHz and not the 774.5 ns at 1.1 GHz, so the case breaks
the interface's condition that the source sends its blocks in time, and the
design does not fail it.

blocks passed, although its frame D has maximum blocks from a source that
idles one beat in eight, more than the grade allows. Its four lines are too
few for that source to fall behind.

The grade's cases
=================

``python3 -m model.generate --grade 1100`` writes the grade's twelve runs to
tests/cases_1100. Nine are the same as the 1.0 GHz cases. Three differ:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Change
   * - blocks
     - frame D: 32 lines of 56-group blocks, from a source that idles one
       beat in 26 (about 17 idle fabric cycles in a 448-beat block)
   * - missing_resets
     - both fabric resets at beat 100 of their line, 1,052 core cycles
       (956 ns) before the deadline, and the rest of that line checked
       exactly
   * - fabric_reset, reset_min
     - the rest of the line in which a fabric reset comes is checked
       exactly, where the 1.0 GHz cases check only its latency and flags

The first version of the grade's cases had eight lines in frame D and kept
the 1.0 GHz checks after a fabric reset. A review found that eight maximum
blocks do not pin the allowance, because the source starts the frame up to
a block ahead, and that the interface promises the line in progress
undisturbed by a fabric reset while no case checked its pixels. Both were
changed in the generator.

The grade's bench, ``signoff run --only lock,design,bench,rebuilt`` of
signoff/fpn_corrector_1100.toml, passed 17 of 17 at the grade's clocks, and
its rebuilt check compared all 36 committed case files with those that
make regmap writes. The testbench's 1 ps resolution rounds the core half
period, so the runs apply 0.91 ns where the configuration gives 0.909 ns.
The blocks, missing_resets, fabric_reset, reset_min and workload runs also
pass at ``+period_ns=0.908`` in scratch runs, which brackets the grade's
period.

The grade's frame D was also written with other idle rates, by patching the
generator's setting in memory in scratch runs (not committed). Each ran the
blocks run at the grade's clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source idles one beat in
     - blocks run with 32 lines in frame D
   * - 8
     - BENCH FAIL: 6 late blocks, 2,004 pixel errors
   * - 12
     - BENCH FAIL: 8 late blocks, 2,003 pixel errors
   * - 16
     - BENCH FAIL: 11 late blocks, 1,995 pixel errors
   * - 20
     - BENCH FAIL: 2 late blocks, no pixel error
   * - 26 (committed)
     - BENCH PASS

So maximum blocks at the grade's allowance are used without underruns over
32 lines, and a source that idles one beat in 20 already misses deadlines.
With eight lines in frame D, one beat in 12, 16 and 20 had passed and one
in eight had failed.

Planted faults of the grade
===========================

Until now every planted fault sat in the 1.0 GHz configuration, so nothing
showed that the grade's own cases catch an error that the 1.0 GHz cases
miss. We tried RTL faults near the map path in scratch copies of the
sources, each built once and run on the twelve cases of both grades with
the plusargs and periods that the two configurations give. The scratch
builds used the bench check's simulator options and a behavioural model of
the kit's clock gate. The baseline passed all 24 runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Candidate
     - 1.0 GHz cases
     - 1.1 GHz cases
   * - fill FIFO of 4 entries
     - missing_resets fails (2 late blocks)
     - blocks (5 late blocks) and missing_resets (2 late blocks) fail
   * - beat register refilled only when empty
     - all 12 fail
     - all 12 fail
   * - store reset by the fill reset
     - fabric_reset, reset_min and missing_resets fail
     - the same three fail
   * - fill reset rewinds the write start with no queued block, restarts
       the ring at group 0, or clears the take and release pointers
     - all pass
     - all pass
   * - block queue limited to three entries
     - all pass
     - all pass
   * - pointer synchronizers with 2 or 3 extra flops in all (on the read
       and write pointer 1 and 1, 2 and 1, 1 and 2, 3 and 0, 0 and 3)
     - all pass
     - all pass
   * - pointer synchronizers doubled, 2 extra flops on each pointer
       (chosen)
     - all pass
     - blocks fails (8 late blocks)
   * - pointer synchronizers with 3 or 4 extra flops on each pointer
     - 3 and 6 runs fail
     - 5 and 6 runs fail
   * - decoders flushed by a fabric reset (chosen)
     - fabric_reset and reset_min fail on one pixel each, missing_resets
       on one pixel and 7 register reads
     - fabric_reset (214 pixels), reset_min (414) and missing_resets (414
       pixels and 7 reads) fail

The doubled synchronizers are the fault that only the grade's cases catch.
Each pointer of the fill FIFO passes a second fpn_sync, which a designer
might add for MTBF at the faster clock. The longer round trip leaves the 8
entries too few for the map stream at the grade's allowance of one idle beat
in 26, while the 1.0 GHz allowance of one in eight still fits. Frame D of
the grade's blocks run falls behind from its tenth line::

    ERROR map 18311.4 ns: block 23 (line10) completed after its deadline, pixel event 29
    NOTE test blocks: 17886 beats sent, 2003 pixel errors, 8 map errors, 0 control errors

The 1.0 GHz blocks run passes with the fault, and its stream takes 12,279
offered cycles instead of 12,247. The FIFO's margin is narrow on both sides
of this fault. Three extra flops pass everywhere, and three on each pointer
also break escapes, config and missing_resets at 1.0 GHz.

The flushed decoders break the interface's promise that a fabric reset
leaves the line in progress alone. The grade's fabric_reset run checks the
rest of that line exactly and finds 214 wrong pixels. The 1.0 GHz cases
check only latency and flags there, and see the fault in the one exactly
checked beat that the flush reaches before the cut point (beat 298 in
fabric_reset) and in missing_resets' reads of STATUS and UNDERRUN_COUNT.
It is planted in the grade's configuration alone. Its first error in the
grade's run is at that same beat 298, which the 1.0 GHz cases check too, so
the catch that sign-off records does not show that the grade's exact check
of the rest of the line catches anything. The 213 later wrong pixels are
there only in the grade's run. A fault that changes only pixels after the
cut point was still wanted at release 4.0 (see the next section).

Both faults are in tests/faults and signoff/fpn_corrector_1100.toml, each
naming the grade's run that must fail. The faults run
(``signoff run signoff/fpn_corrector_1100.toml --only faults`` at 42dce71,
4 threads) gave::

    PASS  faults       2 of 2 items passed, 91 s
    fill_pointer_sync_doubled: caught by bench:run/test=blocks,cases=cases_1100,...: BENCH FAIL,
      after: ERROR map 18311.4 ns: block 23 (line10) completed after its deadline, pixel event 29
    flush_on_fabric_reset: caught by bench:run/test=fabric_reset,cases=cases_1100,...: BENCH FAIL,
      after: ERROR pixel 4804.2 ns, cycle 5279: frame 1 line 2 beat 298 mode 2: ...

Its clean copy passed the bench 17 of 17. The grade's missing_resets run
had no fault of its own at release 4.0. The flush fault fails it too, but
no candidate was found that fails it while the 1.0 GHz cases pass.

Planted faults after the cut point (release 4.1)
================================================

The flush fault shows that the grade's cases catch a fabric reset that
reaches the decoders, but its first wrong pixel is at a beat that the
1.0 GHz case checks too. We looked for faults that only the grade's exact
check of the rest of the line can see, one for fabric_reset and one for
missing_resets.

A fabric reset asserts fill_core_rst, which resets the core side of the
fill and nothing else: the FIFO's read side, the beat register, the block
state, and the queue's write and publish pointers, which go back to the
take pointer while the ring's write start goes back to the first forgotten
block. The take and release pointers and the done flags of taken blocks
reset only with the core, and so do the store, the decoders, their FIFOs,
the lanes and frame control. So the line in progress keeps its map
because its block stays reserved in the ring and nothing on its read path
sees the fill's reset. The resent frame-marked block comes only after the
source has finished the block it was sending, and its group k reaches the
ring about 10k ns after its first beat, later than the decoders read word
k of the line in progress in any of these cases.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Case
     - Fabric reset
     - 1.0 GHz case checks exactly
     - 1.1 GHz case checks exactly
   * - fabric_reset
     - 40 ns at beat 300 of frame 1 line 2
     - beats 0 to 298
     - the whole line
   * - reset_min
     - 5 ns at beat 100 of frame 2 line 1
     - beats 0 to 98
     - the whole line
   * - missing_resets
     - two of 20 ns, at beat 300 (1.0 GHz) or 100 (1.1 GHz), the first
       with correction off and the second in frame 10 line 1 with it on
     - beats 0 to 298
     - the whole line

Beyond the cut point the 1.0 GHz cases check only latency and flags, but
the 1.0 GHz missing_resets case reads STATUS and UNDERRUN_COUNT after each
of its fabric resets. The decoders run with correction off too, so a fault
that makes any decoder miss a pop after a fabric reset fails that case.
A fault passes every 1.0 GHz run only if it changes map values without a
miss, and only from beat 299 of fabric_reset's line on.

Each candidate below brings fill_core_rst to the named register or port
(through a new port of the lane slice and decoder, or of the store, where
it does not reach them). We built each once in a scratch copy of the
sources with the bench check's simulator options and the behavioural
clock gate model that sign-off uses, and ran the twelve cases of both
grades with the plusargs and periods of the two configurations. The
baseline at 3948cfc passed all 24 runs. A beat is the first wrong pixel of
the run's fabric reset line, and the count is its wrong pixels.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fill reset reaches
     - 1.0 GHz cases
     - 1.1 GHz cases
   * - the lanes' pop (no pop while in reset)
     - fabric_reset (beat 297), reset_min (beat 97) and missing_resets
       (beat 297) fail
     - fabric_reset (beat 297, 215), reset_min (beat 97, 415) and
       missing_resets (beat 97, 415) fail
   * - the decoders' start
     - fabric_reset (beat 298), reset_min (beat 98) and missing_resets
       (one pixel, 7 reads) fail, as the flush does
     - fabric_reset (beat 298, 214), reset_min (beat 98, 414) and
       missing_resets (414, 7 reads) fail
   * - the store's request registers
     - fabric_reset, reset_min and missing_resets fail in the next frame,
       missing_resets also on 9 reads
     - fabric_reset (beat 329), reset_min (beat 126) and missing_resets
       (9 reads) fail
   * - the store's slot counter, which only the fill reads
     - reset_min fails (2,005 pixels of later frames)
     - reset_min and missing_resets fail in later frames
   * - the store's read data registers
     - missing_resets fails on 7 reads (UNDERRUN after the first fabric
       reset)
     - fabric_reset (beat 324, 188), reset_min (beat 126, 386) and
       missing_resets (386, 7 reads) fail
   * - the store's read row registers
     - missing_resets fails on 7 reads
     - fabric_reset (beat 331, 181), reset_min (beat 126, 386) and
       missing_resets (386, 7 reads) fail
   * - the decoders' stale read count (reads in flight dropped)
     - missing_resets fails on 7 reads
     - fabric_reset (beat 321, 191), reset_min (beat 126, 386) and
       missing_resets (389, 7 reads) fail
   * - the decoders' word queue (emptied)
     - missing_resets fails on 7 reads
     - fabric_reset (beat 305, 207), reset_min (beat 106, 406) and
       missing_resets (406, 7 reads) fail
   * - the decoders' count of words to read (cleared)
     - all pass
     - fabric_reset (beat 333, 179), reset_min (beat 136, 376) and
       missing_resets (beat 136, 376) fail
   * - the decoders' Rice parameter (cleared, kept)
     - all pass
     - fabric_reset (beat 304, 208), reset_min (beat 105, 407) and
       missing_resets (beat 105, 407) fail
   * - the decoders' bit position (cleared, kept)
     - all pass
     - fabric_reset (beat 305, 207), reset_min (beat 106, 406) and
       missing_resets (beat 106, 406) fail
   * - the ring's write start, moved onto the oldest taken block
     - all pass
     - all pass
   * - the same, with ring space counted over queued blocks only
     - all pass
     - all pass

With the write start on the taken block, the resent block waits for its
release, since the ring space check still counts the taken block. With
that check also blind to it, the resent block overwrites the line in
progress from its first group, and this passes everywhere because the
writes come too late, as worked out above.

Three candidates change the line in progress without a miss. We kept two
of them, each a register of the decoder that a designer could give the
fill's reset in the belief that decoding restarts with the map stream.
With a cleared Rice parameter the rest of the line decodes with k = 0, and
with a cleared bit position the decoders decode again from the start of
the queue word they were in. Both stay inside the line, since every line
end empties the decoders. Each is a patch in tests/faults and a [[fault]]
entry of signoff/fpn_corrector_1100.toml. The Rice parameter fault names
the grade's fabric_reset run, whose first wrong pixel is beat 304, five
beats after the cut point. The bit position fault names the grade's
missing_resets run, whose first wrong pixel is beat 106 of frame 10 line 1.
The 1.0 GHz case checks that beat exactly too, but before its own reset at
beat 300 of the line.

``signoff run --only lock,design,bench`` of each configuration, on a
scratch copy of the project at 3948cfc with the fault applied (4 threads,
17 to 19 s each), gave:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - signoff/fpn_corrector.toml
     - signoff/fpn_corrector_1100.toml
   * - Rice parameter
     - bench 17 of 17, SIGNOFF PARTIAL
     - bench 14 of 17 (fabric_reset, reset_min, missing_resets), SIGNOFF
       FAIL
   * - bit position
     - bench 17 of 17, SIGNOFF PARTIAL
     - bench 14 of 17 (the same three runs), SIGNOFF FAIL

The faults run (``signoff run signoff/fpn_corrector_1100.toml --only
faults`` at 713a76a, 4 threads, 1 min 43 s) gave::

    PASS  faults       4 of 4 items passed, 102 s
    flush_on_fabric_reset: caught by bench:run/test=fabric_reset,cases=cases_1100,...: BENCH FAIL,
      after: ERROR pixel 4804.2 ns, cycle 5279: frame 1 line 2 beat 298 mode 2: ...
    fill_pointer_sync_doubled: caught by bench:run/test=blocks,cases=cases_1100,...: BENCH FAIL,
      after: ERROR map 18311.4 ns: block 23 (line10) completed after its deadline, pixel event 29
    rice_parameter_fill_reset: caught by bench:run/test=fabric_reset,cases=cases_1100,...: BENCH FAIL,
      after: ERROR pixel 4809.7 ns, cycle 5285: frame 1 line 2 beat 304 mode 2: ...
    bit_position_fill_reset: caught by bench:run/test=missing_resets,cases=cases_1100,...: BENCH FAIL,
      after: ERROR pixel 20773.8 ns, cycle 22828: frame 10 line 1 beat 106 mode 2: lane 2 expected 5305 got 5302;

Its clean copy passed the bench 17 of 17, and each new fault failed 3 of
its 17 items. After the new entries' comments were wrapped, the same run at
4e5980a (1 min 44 s) gave the same lines, faults 4 of 4 in 103 s.

Every fault we found that passes at 1.0 GHz fails all three of the grade's
exact checks after a fabric reset, so none is caught by missing_resets
alone. Beyond its exact check, missing_resets changes only the time of its
resets, which leaves the source 956 ns before its deadline where the
1.0 GHz case leaves 852 ns. A fault that delays the resent block therefore
fails the 1.0 GHz case first, and an overwrite of the taken block never
reaches the decoders, as the last two candidates show.
