Frame-numbered map blocks
=========================

Release 4.1 had three faults at the map port and the resets. This record gives their causes, the
RTL change that mends them, the bench cases that show each one, the review of the new rules and
the layout and sign-off of the changed RTL. The RTL is at 2d80729 and the layout scripts at
3d85f83 with the spare mix of 5d7a75f, and the figures come from the whole runs of both grades with
--record at 5d7a75f (final.def da2540df...).

Faults
------

**A late, extra or dropped frame-marked block moved every later frame onto another frame's maps.**
Frame control took a marked block in any window and let it serve any line 0, and a marked block
that missed its line 0 was held for the next frame start. The blocks queued behind it were then
taken as the new frame's, so one late block shifted every later frame by one, with MAP_MISSING and
MISSING_COUNT reporting only the first line. The same shift followed from a first block that ended
after line 0 of the first frame, from a frame with one block too many before frames that open with
a mapped line, and from a dropped marked block with the next frame's block already queued.

The fill now counts the frame marks since its last reset, those of dropped blocks included, and
queues every block with that count as its frame number. Frame control keeps N, the number of the
next marked block that a line 0 will use: 1 after a fill reset, one up at line 0 of every frame
that started after it. A marked head below N is stale and dropped, the one equal to N is selected,
later ones wait, and unmarked heads are taken only for the current counted frame (*fpn_corrector
plan*, Block selection and frame alignment). The frame-start purge is gone, since stale blocks are
now dropped by number.

**A fabric reset right after a take let the next block overwrite the taken one.** The fill masked
blk_valid with its reset, which a synchronizer asserts between edges. A take that frame control
issued at one edge was then not counted at the next, the take pointer stayed on the block, and the
reset restarted the ring on its first group. The fill now counts every take and drop that frame
control issued, in reset or not, and restarts the ring after the youngest taken block. Frame
control sees the fill reset only through a flop (fill_restart).

**map_tready and reg_ack changed between edges of their clock.** Both were gated with the output of
a reset synchronizer. They now come from flops alone and fall at the first rising edge of their
clock after the reset port falls.

Review and second round
-----------------------

A review of the changed documents (design review R6-4 to R6-12) worked cases through the new rules
by hand. It found that 4-bit numbers wrapped for a source nine frames behind, that a marked block
held over a fabric reset for a later frame and the source's resent copy of it could fill the ring
together, and several places where the documents contradicted each other or left an outcome open.
Numbers became 8 bits wide. The copy was first dropped from the queue (e5ba642), but the bench's
carried-block case showed that its 56 groups stayed taken behind the carried block until that was
released, so lines 1 to 3 of the frame came too late at full rate:

::

    ERROR map 43058.9 ns: block 43 (line1) completed after its deadline, pixel event 76

Since 2d80729 the fill skips the copy without writing it, without BLOCK_DROPPED, while frame
control holds a carried block. That change first also counted a marked block in use by line 0 as
carried when a fabric reset came in that line, and reset_min's fabric reset at beat 100 then lost
the next frame's block (``frame 3 line 1 beat 0 mode 2``). Only a block that waits for a later
line 0 is carried now.

Bench cases
-----------

Every case stays inside the twelve runs of each grade and passes at 2d80729. The table gives what
release 4.1's RTL (b519808) does with each. The bench's twelve runs take 6.5 s at 1.0 GHz and 6.9 s at 1.1 GHz
together.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Run
     - On release 4.1's RTL
   * - ten frames, frame 3's 26-group block ending 425 cycles into its line
     - blocks
     - frames 5 to 9 take the previous frame's maps (``frame 9 line 1: 512 beats wrong``)
   * - the first block after a core reset ends after line 0 has started
     - core_reset
     - the next frames take the previous frame's maps (``frame 8 line 1: 512 beats wrong``)
   * - a frame with a block too many, then frames that open with a mapped line
     - blocks
     - the next frame's line 1 and both lines of the frame after it are wrong
   * - a dropped marked block while the next frame's is queued
     - blocks
     - that frame's line 0 and the next frame's line 0 are wrong
   * - six fabric resets 6 or 7 ns after a marked block's last beat, right after its take
     - fabric_reset
     - line 0 wrong after all six at 1.0 GHz (``frame 5 line 1: 198 beats wrong``), two of six at
       1.1 GHz
   * - map_tready and reg_ack judged at every change in every run; a core reset 0.75 ns after a
       fabric_clk edge while a block streams, a register reset 2 ns after the edge that raised reg_ack
     - all; reset_min, reg_reset
     - ``map_tready changed to 0 at 57340.895 ns, 0.750 ns after a rising edge of fabric_clk``,
       ``reg_ack changed to 0 at 8600.130 ns, 2.000 ns after a rising edge of reg_clk``
   * - a carried 56-group block and its resent copy at full rate
     - fabric_reset
     - fails, as on e5ba642 (above)
   * - a marked block held over two fabric resets in one optical-black row; two extra blocks
       before a frame that opens with an optical-black row
     - fabric_reset; blocks
     - pass on the older RTL too; they hold rules that the change had to keep

The port monitor was seen to fail once on a bad input: a scratch copy with map_tready from a
falling-edge flop and reg_ack behind a delay failed the workload run with 33 and 34 violations.

Two cases changed their expected output because the rules changed. In missing_rule, a marked block
that arrives after its line 0 has started is now stale, so the next frame loses both lines and
MISSING_COUNT ends at 7 instead of 5. In missing_resets the source now sends a block for every frame
after each core reset, as the interface asks of a source after a fill reset. Before that its blocks
were stale under the new rules, the line in progress at the grade's fabric reset had no map, and
the planted fault of a bit position that the fill's reset clears was no longer caught there. The
grade's missing_resets run catches it again at beat 106. The fabric_reset run of both grades now
also catches that fault and the doubled pointer synchronizers.

Layout
------

The changed RTL was laid out by the unchanged flow four times. The ECO round's setup repair stopped
as soon as the worst path reached zero, so the slack at the 1.1 GHz flow clock depended on where
placement left the worst lane and decoder paths. The ECO round now repairs setup to 25 ps
(3d85f83), because the 1.1 GHz grade's release bar is 20 ps and sign-off reads the ECO round's
slack within about 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - ECO round setup at SS, 1.1 GHz
     - Sign-off setup at SS, 1.1 GHz
     - Hold at FF
   * - 4355f69, no setup margin
     - +2.2 ps (slice 4's gain decoder clock gate)
     - +5.5 ps (slack, corners and clocks checks only)
     - +13.2 ps
   * - e5ba642, no setup margin
     - +21.3 ps
     - not run
     - not run
   * - 2d80729, no setup margin
     - +0.1 ps (cfg_scale into slice 1's dark product)
     - not run
     - not run
   * - 2d80729, 25 ps margin (kept)
     - +25.0 ps
     - +29.6 ps (whole run, 3c5742f)
     - +13.5 ps
   * - the same with the spare mix halved (kept)
     - +25.0 ps
     - +29.5 ps (whole run)
     - +12.4 ps

Sign-off
--------

The first whole runs of both grades with --record, at 3c5742f on final.def e35f6353..., gave
SIGNOFF PASS with 30 passed each. CI at 39aff76 then failed the floorplan check:

::

    FAIL utilization at placement start: 1 fault(s) (52.52% over the L, 52.22% without spares)

The frame numbers add 82 flops to the fill and 11 to frame control, about 56 um2 of cells at
synthesis (``make unit-area`` at 81d4554 and 2d80729: 816.9 to 860.9 um2 for the fill, 161.0 to
173.4 um2 for frame control), inside the locked outline. The spare mix was halved, from 82 to 45
cells and 8 to 5 ties a cluster (105.9 to 53.1 um2 in all), which still holds the revision 03 fix,
and the placement start reads 52.37% with the spare gates and 52.22% without them. The layout was
built again and both grades were run whole with --record once more, and these are the figures of
that layout. Release 4.1's column is its release run at 81d4554.

::

    SIGNOFF PASS fpn_corrector: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS fpn_corrector_1100: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  faults       5 of 5 items passed   (1.0 GHz)
    PASS  faults       4 of 4 items passed   (1.1 GHz)
    floorplan check passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.1
     - This layout
   * - setup at SS, func, 1.0 / 1.1 GHz
     - +128.0 / +37.0 ps
     - +120.5 / +29.5 ps
   * - setup at SS, shift, 1.0 / 1.1 GHz
     - +284.9 / +193.9 ps
     - +282.9 / +191.9 ps
   * - hold at FF / SS
     - +13.5 / +30.6 ps
     - +12.4 / +24.0 ps
   * - data slew at SS
     - 64.4 ps
     - 64.5 ps
   * - clock tree pin slew at SS / TT / FF
     - 43.4 / 36.1 / 34.7 ps
     - 44.1 / 36.0 / 35.2 ps
   * - SLVT share
     - 13.4%
     - 12.7%
   * - clock trunk wire on M6 and M7 (core_clk, fabric_clk, reg_clk)
     - 99.3%, 98.3%, 99.3%
     - 99.4%, 98.7%, 98.5%
   * - power at TT on the workload, 1.0 / 1.1 GHz
     - 88.23 / 96.66 mW
     - 87.93 / 96.33 mW
   * - IR drop VDD / VSS, 1.1 GHz
     - 1.19% / 1.14%
     - 1.19% / 1.14%
   * - utilization at placement start, with / without the spare gates
     - 52.32% / 52.01%
     - 52.37% / 52.22%
   * - spare gates
     - 902 in 11 clusters
     - 495 in 11 clusters
   * - cells synthesized / placed
     - 57,215 / 73,462
     - 57,773 / 75,180
   * - coverage of lines / branches
     - 99.78% / 98.96%
     - 99.79% / 98.99%
   * - mutants caught, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC markers beyond the stock ones; stock markers
     - 0; 43,420
     - 0; 43,325

Hold at FF keeps 0.4 ps over the 12 ps release bar. The surviving mutants are the decoder and
crossing mutants of release 4.1 under new numbers (21, 27 and 31 of all, 90, 99 and 104 of
control). The layout before the spare change read 67.3 ps of data slew on one hold cell's input,
over the 66.7 ps release bar; this one reads 64.5 ps.

Not checked
-----------

The wrap of 8-bit frame numbers needs a source more than 128 frames behind, and no bench run
reaches it. A reset released within four core_clk cycles of a frame-start beat, a missing or extra
frame mark and a lost map_tlast shift the frames until the next fill reset, as the documents
state, and no bench case shows it (design review R6-7 and R6-8). The model does not hold the ring,
so the cases cannot predict a block that comes late for want of ring space. No release run was
made, no hand-off set was built from this layout, and the README's quick start was not run
again from a fresh clone. ``make area-report`` stops on the long-net driver buffers of release
4.1 (``long_drive93584 belongs to no known class``), which its classes do not know.
