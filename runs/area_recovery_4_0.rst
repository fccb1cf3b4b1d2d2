Release 4.0 area recovery trials
================================

The decoders were cut down in scratch copies of the RTL first, to see which
combination of changes passes the locked bench and what each saves in the
whole design. Each copy was synthesized with tools/synth.tcl at the
1.1 GHz grade's constraints, as ``make synth`` does, and its bench ran with
``signoff run --only lock,design,bench`` in both configurations. Areas are
the standard-cell area of the whole design, the synthesized total less the
ten SRAMs' 8,255.6 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Copy
     - Cells
     - Area (um2)
     - Bench, 1.0 and 1.1 GHz
   * - release 3.0's RTL
     - 63,895
     - 9,626.3
     - 17 of 17, both
   * - A. queue of three words, all else as release 3.0
     - 60,646
     - 9,149.5
     - not run
   * - B. no read data register in the decoder, queue of four, the bank's
       word standing in for queue word 1
     - 62,000
     - 9,284.2
     - not run
   * - C. A and B together
     - 58,510
     - 8,781.3
     - 17 of 17, both
   * - D. as C, but the window reads the queue alone
     - 58,210
     - 8,753.1
     - 17 of 17, both
   * - E. D with the read issued one cycle before a certain drop, the value
       stage writing the FIFO, and the request row from the group register
     - 57,797
     - 8,693.4
     - 17 of 17, both
   * - F. E with one request register per decoder in the store
     - 57,225
     - 8,594.1
     - 17 of 17, both

C was not taken, although its bench passed. With the bank's word standing in
for queue word 1, the wire from the store's read register to the lane lies
inside the decode loop (bank register, window, leading-one detect, length
add, bit position), which has to close in one cycle at 909 ps. In release
3.0 that stand-in came from the decoder's own read register, next to the
loop.

D passed the bench but is one cycle short in the worst case. A word reaches
its queue up to 8 cycles after the read is issued, and when the read waits
for the word drop that frees its slot, the word can be needed 7 cycles after
the issue (*fpn_corrector plan*, Sizes and margins). A stall in a line costs
one FIFO entry for the rest of that line, so a line with D escapes would
underrun. The bench's streams did not hit that case. E issues the read one
cycle earlier, which closes the gap, and the decoder unit test
(tests/decoder_unit) checks on streams built for it that no step is lost
for want of a word.

F is the frozen RTL. It landed as four commits, each of which passed the
locked bench at both grades: the read data register (deecb45), the queue of
three words with the early read (936f2b5), the output register and request
row (0b0b077) and the store's request register (fc79cf9). The measured
saving of each, with the unit synthesized alone, is in *fpn_corrector plan*,
Release 4.0, Area recovery.

Coverage and mutants on fc79cf9
-------------------------------

::

    signoff run -j 4 -D build=build signoff/fpn_corrector.toml --only lock,design,bench,coverage,mutants --out build/scratch/cov1000

took 6 min 49 s and gave::

    PASS  coverage     3 of 3 items passed, 74 s
    lines      99.78 % (at least 90), 907 of 909 covered
    branches   98.96 %
    PASS  mutants      2 of 2 items passed, 406 s
    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The uncovered points are the same two lines and four branches as in release
3.0 (99.78% of 928 lines and 99.00% of 399 branches there). The changed
units have fewer points, so the same misses weigh more, and branch coverage
is 0.04 points below release 3.0's. One survivor is new, mutant 20
(runs/mutant_survivors.rst, Release 4.0).
