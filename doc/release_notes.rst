============================
fpn_corrector release notes
============================

fpn_corrector is the fixed-pattern noise corrector of one sensor port, one
flat block with ten SRAMs in an L-shaped outline on ASAP7, built to
long-life grade. Every release below was built by ``make release
THREADS=8`` from a clean checkout of its commit with an empty build folder,
and the same command at that commit rebuilds it. The figures of each
release come from that release run, whose run record is named in its
section. Setup is core_clk at SS, hold is the worst at FF, and power is at
TT on the workload. Slacks and power that involve the SRAMs rest on their
typical-only views and are estimates.

Corrections after release 4.1
=============================

The design after release 4.1 corrects three faults of every earlier release
at the map port and the resets, in the RTL and on a new layout of it. It
has not been through a release run. The figures below come from the whole
sign-off runs of both grades with --record at 5d7a75f (final.def da2540df...) (run record
*Frame-numbered map blocks*).

* Blocks carry frame numbers, so a late, extra or dropped frame-marked block
  costs only its own line. Releases up to 4.1 held a late marked block for
  the next frame, and every later frame was then corrected with the maps of
  the frame before it, with only the first line reported missing.
* A block that frame control takes at the edge at which a fill reset
  asserts keeps its place in the ring. Releases up to 4.1 could write the
  next block over it, and line 0 then used the words of two blocks.
* map_tready and reg_ack come from flops of their own clock and fall at the
  first rising edge after a reset port falls. Releases up to 4.1 lowered
  them at once, between edges.
* The map source must send a marked block for every frame with mapped lines
  after a fill reset, and the chip must not release a fabric or core reset
  in the four core_clk cycles before a frame-start beat (*fpn_corrector
  interface*, Resets).
* The ECO round repairs setup to 25 ps at the 1.1 GHz flow clock, and the
  spare mix is halved (495 gates in 11 clusters) to keep the placement start
  at 52.37% inside the locked outline.
* Two runs, tracker_pairs and held_beat_reset, are an extra bench of both
  grades. Each fails on a one-line fault that passed every earlier run: the
  tracker writing a word whose odd beat never came, and the fill keeping a
  waiting beat over a fill reset. They count for coverage and mutants but not
  at a release run, and their bench run at 37f4375 left coverage and mutant
  figures unchanged (run record *Mutant survivors of the bench*, Two one-line
  faults after release 4.1).

================================  =============================  =============================
Figure                            1.0 GHz                        1.1 GHz
================================  =============================  =============================
result                            SIGNOFF PASS, 30 passed        SIGNOFF PASS, 30 passed
setup at SS, func / shift         +120.5 / +282.9 ps             +29.5 / +191.9 ps
hold at FF / SS                   +12.4 / +24.0 ps               +12.4 / +24.0 ps
data slew at SS                   64.5 ps                        64.5 ps
clock tree pin slew at SS         44.1 ps                        44.1 ps
power at TT on the workload       87.93 mW                       96.33 mW
IR drop VDD / VSS                 1.09% / 1.04%                  1.19% / 1.14%
cells synthesized / placed        57,773 / 75,180                57,773 / 75,180
================================  =============================  =============================

No release run was made, and no hand-off set of this layout was built.

Release 4.1
===========

Release 4.1 is a layout revision of release 4.0 from the same RTL (frozen
at fc79cf9), with the same outline, pins, scan chains by clock, bench,
cases and limits, on one layout that signs off at 1.0 and 1.1 GHz
(*fpn_corrector plan*, Release 4.1). It changed the following against
release 4.0:

* Every clock trunk net is held to M6 and M7 in the detailed route and the
  ECO round, not only in the global route, so fabric_clk and reg_clk each
  have over 98% of their trunk wire there (84.3% and 88.0% before). The
  own clock-layer check judges each clock alone (run record *Clock trunks
  on M6 and M7, release 4.1*).
* A long net of up to four loads from a logic gate gets a buffer beside
  its driver after placement's slew repair (39 nets), and the ECO's
  long-run step strengthens any kind of driver. Bank 6's chip enable gate
  no longer drives 41 um of M7, and the worst long run reads 57.6 ps at
  sign-off (62.2 ps before) (run record *Long upper-layer runs, release
  4.1*).
* The 1.1 GHz configuration plants two more faults, which change only the
  pixels after a fabric reset's cut point (run record *The 1.1 GHz grade's
  bench at its clocks*).
* The worst paths of releases 4.0 and 4.1 are on record
  (runs/worst_paths.rst), and make slew-gap lists the worst long runs.

A trial that held the scan hops short was not kept (run record *Scan
hops held short (release 4.1 trial)*). ``git checkout 81d4554 && make
release THREADS=8`` rebuilds release 4.1 (run record *Release 4.1 at
81d4554*). Figures of both grades on final.def 13442775...:

================================  =============================  =============================
Figure                            1.0 GHz                        1.1 GHz
================================  =============================  =============================
verdict at the release bars       SIGNOFF PASS, 31 passed        SIGNOFF PASS, 31 passed
setup at SS, func / shift         +128.0 / +284.9 ps             +37.0 / +193.9 ps
hold at FF / at SS                +13.5 / +30.6 ps               +13.5 / +30.6 ps
data slew / clock tree pins, SS   64.4 / 43.4 ps                 64.4 / 43.4 ps
power at TT on the workload       88.23 mW (60.92 mW in SRAMs)   96.66 mW (66.84 mW in SRAMs)
IR drop, VDD / VSS                1.09% / 1.04%                  1.19% / 1.14%
SLVT share, clock wire M6 and M7  13.4%, 98.3% or more a clock   the same layout
die area                          49,291.1 um2                   the same layout
cells, synthesized / placed       57,215 / 73,462                the same netlist
================================  =============================  =============================

Coverage (99.78% of lines, 98.96% of branches) and mutants (27 of 30 and
17 of 20) are release 4.0's at both grades. Open at release: the mutant
survivors 20 and 29 that only the decoder unit test catches, no spare read
latency in the decoder (R5-5), slew buffers on long scan hops (R5-7), the
long-run step's fixed 7% gap and the four long runs with close pins that
it does not look at (R5-10), and no fault that the grade's missing_resets
run alone catches (R5-13).

Release 4.0
===========

Release 4.0 is an area-recovery derivative of release 3.0, with the same
function, ports, registers, ID, latency (10 cycles) and throughput, on one
layout that signs off at 1.0 and 1.1 GHz (*fpn_corrector plan*, Release
4.0). It changed the following against release 3.0:

* Four RTL changes in the map decoders and the map store (a three-word
  queue with an early read, no read data register, the value stage writing
  the FIFO, one request register per decoder in the store). Synthesized
  standard-cell area fell from 9,626.3 to 8,594.1 um2 (10.7%) and the cell
  count from 63,885 to 57,215 (run record *Area recovery, release 4.0*).
  The RTL is frozen at fc79cf9. A line that breaks the encoder's bound of 8
  escapes can underrun where release 3.0 corrected it (R5-1).
* The band of rows below the bank columns shrinks from 84 to 60 rows, so
  the box is 245.376 x 200.880 um (49,291.1 um2) with the notch at 122.688
  x 100.440 um. 387 signal pins moved down by up to 12.96 um, and none
  moved in x (*fpn_corrector integration notes*, Release 4.0 notice).
* The scan chains are fixed by clock, 13 on core_clk, 2 on fabric_clk and
  1 on reg_clk, so chain 13 now shifts on fabric_clk, and they are ordered
  by clock leaf behind the tree, which took the hold cells from 5,726 to
  2,319 (run record *Scan order by clock leaf*).
* The setup repair behind the tree changes only the cells of failing
  paths, and the ECO round sizes the buffers of long M6 and M7 runs, which
  took the data slew from 68.9 to 64.1 ps (run record *Setup repair behind
  the tree and the data slew, release 4.0*).
* The 1.1 GHz configuration has two planted faults of its own.

``git checkout f626391 && make release THREADS=8`` rebuilds it (run record
*Release 4.0 at f626391*). Figures of both grades on final.def
c6ebfe81...:

================================  =============================  =============================
Figure                            1.0 GHz                        1.1 GHz
================================  =============================  =============================
verdict at the release bars       SIGNOFF PASS, 31 passed        SIGNOFF PASS, 31 passed
setup at SS, func / shift         +128.7 / +288.8 ps             +37.7 / +197.8 ps
hold at FF / at SS                +12.9 / +29.8 ps               +12.9 / +29.8 ps
data slew / clock tree pins, SS   64.1 / 44.6 ps                 64.1 / 44.6 ps
power at TT on the workload       88.13 mW (60.92 mW in SRAMs)   96.55 mW (66.84 mW in SRAMs)
IR drop, VDD / VSS                1.09% / 1.04%                  1.19% / 1.14%
SLVT share, clock wire M6 and M7  14.2%, 96.9%                   the same layout
die area                          49,291.1 um2                   the same layout
cells, synthesized / placed       57,215 / 73,458                the same netlist
================================  =============================  =============================

Coverage is 99.78% of lines and 98.96% of branches (release 3.0: 99.00%,
the same four branches uncovered out of fewer), and 27 of 30 and 17 of 20
mutants are caught at both grades. Open at release: the survivors 20 and
29 that only the decoder unit test catches, no spare read latency in the
decoder (R5-5), the long-run slew gap on gate drivers (R5-10), fabric_clk
and reg_clk trunks under 90% on M6 and M7 on their own (R5-14), and no
fault that tests the grade's exact check after a fabric reset (R5-13).

Release 3.0
===========

Release 3.0 is the faster speed grade's tape-out and the released design.
One layout of revision 03, built to the 1.1 GHz constraints, signs off at
1.0 GHz against the specification's limits and at 1.1 GHz against the
grade's limits (*fpn_corrector plan*, Release 3.0). It changed the
following against release 2.1:

* Revision 03 is in the RTL. The ECO's patches of the RTL, the model, the
  scenario, the interface and the register map generator were applied and
  the cases made again, equal to the locked ones. busy_seen is now an
  ordinary register on a scan chain.
* Three RTL changes for speed (run record *1.1 GHz trial netlist*). The
  gain product is built from four partial products with one more stage, so
  the pixel latency is 10 cycles, fixed (9 before). The slice clock gates
  no longer take pix_in_valid. The dark scale's addend and table step are
  registered, for at most 73 cycles a scale. The RTL is frozen at 14044f0.
* The band of rows below the bank columns grows from 76 to 84 rows, so
  the box is 245.376 x 213.840 um with the notch at 122.688 x 106.920 um.
  Every pin keeps its edge, layer, order and x, and 387 signal pins moved
  up by up to 4.32 um (*fpn_corrector integration notes*, Release 3.0
  notice).
* The grade has its own sign-off configuration with locked limits, its own
  SDCs per mode and its own design description. Its bench runs all three
  clocks at the grade's periods on the grade's own cases (run record *The
  1.1 GHz grade's bench at its clocks*).
* The hand-off set holds timing models, aged timing and port timing for
  each grade, made with that grade's SDCs and sign-off run.

``git checkout 27b2c01 && make release THREADS=8`` rebuilds it. The
release run took 84 min 36 s with an empty HOME and built final.def
a7d30c49...aaddf218, byte for byte the layout of the earlier whole runs
with ``--record``. Figures of that run (run record *Release 3.0 at
27b2c01*):

================================  =============================  =============================
Figure                            1.0 GHz                        1.1 GHz
================================  =============================  =============================
verdict at the release bars       SIGNOFF PASS, 31 passed        SIGNOFF PASS, 30 passed
setup at SS, func / shift         +124.0 / +238.2 ps             +33.0 / +147.2 ps
hold at FF                        +13.1 ps                       +13.1 ps
data slew / clock tree pins, SS   66.2 / 46.5 ps                 66.2 / 46.5 ps
power at TT on the workload       90.56 mW (60.94 mW in SRAMs)   99.20 mW (66.86 mW in SRAMs)
IR drop, VDD / VSS                1.09% / 1.13%                  1.20% / 1.24%
die area                          52,471.2 um2                   the same layout
cells, synthesized / placed       63,885 / 85,531                the same netlist
================================  =============================  =============================

Frozen, antenna and levels were not applicable in either run, and the
1.1 GHz run plants no faults. The 1.0 GHz run caught 5 of 5 planted faults,
and both passed the record check 17 of 17. The bench keeps its twelve runs
with line_errors, and both revision 03 faults fail it. The SLVT share is 9.1%, 97.0% of
the clock wire above the leaf buffers is on M6 and M7, and utilization over
the L is 52.34% at placement start (52.06% without the spare gates) and
59.2% routed. The bench measured latency 10 and 8 pixels a cycle in both
grades, and coverage is 99.8% of lines and 99.0% of branches with mutants
28 of 30 and 17 of 20 in control. The 16 scan chains hold up to 1,122
flops. The quick start, run as written in a fresh clone, rebuilt the
same final.def. Its first 1.0 GHz run failed to copy the project for the
planted faults on a full disk and passed when run again with room.

Closed in this release: the die-area goal (the limits name this outline's
box), the grade's power and IR drop judged at the grade's own clocks, the
bench at the grade's clock ratio (*fpn_corrector design review*, R4-1 and
R4-5), the hand-off views of both grades (R4-6), and CI under 15 minutes
(``.ci/run`` passed in 8 min 42 s with an empty HOME in a fresh clone of
2676ab3).

Open at release (no check failed on any of them):

* Hold at FF (+13.1 ps on map_tdata[42] into the fill FIFO, bar 12 ps) and
  data slew (66.2 ps at a hold buffer's input, bar 66.7 ps) have little
  margin. Neither dropped below its bar, so the layout was not changed for
  them (run record *Worst paths of the release layout*, Release 3.0).
* Power is judged on the whole workload, in which mapped lines fill 55% of
  the core cycles. Scratch power runs over the mapped lines of one frame
  give 96.75 mW at 1.0 GHz, above release 2.0's bar of 94.9 mW, and
  106.16 mW at 1.1 GHz. They are estimates and are not judged (R4-12).
* Each SRAM's power is its Liberty power plus the limits' 3 or 5 mW (3.3 or
  5.5 mW at 1.1 GHz), as sign-off adds it. Without the added power the
  totals are 56.56 and 61.80 mW (R4-13).
* The locked 1.0 GHz cases check only latency and flags on the rest of a
  line in which a fabric reset comes, while the grade's cases check it
  exactly. A next line whose block was already selected is checked for
  latency and flags only, in both grades (R4-11). No planted fault covers
  the grade's cases (R4-17).
* The grade's bench applies a 0.91 ns core period, since the testbench's
  1 ps resolution rounds the half period. The grade's runs also pass at
  0.908 ns in scratch runs (R4-14). No bench run has a slot under 640
  cycles.
* The two grades' timing models agree within 0.1 ps, since the arcs do not
  depend on the period. Neither grade's views have been loaded into a
  chip-level timing run.
* Those of release 2.0, unchanged: the five surviving mutants, the SRAMs'
  typical-only views, the 128 idle cycles before a mapped line, 63,900
  cells against 54,000 planned, the short reg_clk scan chain, the
  flat-timing hold margin, ECO-5 and ECO-6, a CORRECT_EN-gated queue flush
  or release that no bench run would catch, and what sign-off samples or
  estimates (DRC on 110 of 550 windows, and the rtl check with 783 of
  52,220 compare points on random cycles).

Release 2.1
===========

Release 2.1 is revision 03 of the block, made as a metal-only ECO with the
spare gates on release 2.0's layout (*fpn_corrector plan*, Revision 03 ECO,
and run record *Revision 03 ECO on release 2.0's layout*).
CTRL.TRACK_RESTART acts once. It clears itself in the staged set in the
first reg_clk cycle in which COMMIT reads 0 after the core's copy, a CTRL
write that completes in that cycle keeps its value, and a commit lost to a
core reset leaves the bit as written. ID reads 0x4650_4E03
(*fpn_corrector interface*, and *fpn_corrector integration notes*,
Release 2.1 ECO notice).

At ed8d13d the sources stayed at revision 02, so make still built release
2.0. The revision 03 changes were patches that make applied to a copy, and
the ECO's layout script rewired nine spare gates of the register block's
cluster in release 2.0's final DEF, held every other net and routed the 24
changed nets on M2 to M4. Its own sign-off configuration judged the ECO
with a frozen table (base layers, ports, pins, pin order, outline and the
clock tree but for the one new sink, with M5 to M9 and V4 to V8 held),
goals of no cell added, removed, resized or moved and at most 28 nets
rerouted, and the locked bench on the patched copy's cases with
track_restart_once in place of line_errors. The masks that changed are M1
to M4 and V1 to V3. The LEF, the SDCs and the clock-layer report are
release 2.0's. In the timing models the setup constraint of reg_addr at SS
rises by up to 26.3 ps (worst 939.8 ps of its 4 ns budget) through the ID
decode, and no hold constraint at FF rises by more than 0.3 ps.

``git checkout ed8d13d && make release THREADS=8`` rebuilds it. The release
run took 69 min 43 s. It rebuilt release 2.0's final.def byte for byte
(88df689a...86eaaa) and signed it off, made the ECO (final.def
1912f95c...e7a6bc) and signed that off, ran the own checks of both layouts
and built the hand-off set from the ECO's layout. Figures of the ECO's run
(run record *Release 2.1 at ed8d13d*):

================================  ===============================================
Figure                            Release 2.1 (ECO)
================================  ===============================================
verdicts at the release bars      SIGNOFF PASS, 31 passed (release 2.0);
                                  SIGNOFF PASS, 32 passed (ECO: frozen 17 of 17,
                                  goals 8 of 8, faults 2 of 2, record 17 of 17)
setup at SS, func / shift         +38.7 / +205.0 ps
hold at FF                        +13.5 ps
data slew / clock tree, SS        63.4 / 45.4 ps
power at TT on the workload       88.65 mW
IR drop, VDD / VSS                1.07% / 1.00%
die area                          51,411.2 um2
cells, synthesized / placed       61,562 (patched RTL) / 86,554
================================  ===============================================

No bar of release 2.0 moved, because every new path is on reg_clk with
nanoseconds of setup to spare. The new paths' worst hold at FF is +55.7 ps
and the changed nets' worst slew 58.7 ps. Nine spares are used and 893 are
free.

.. figure:: ../runs/fpn_corrector_rev03_spares.png

   The nine spares that the ECO uses, ringed in magenta, drawn by the
   project's layout picture script from the ECO's final.def of the release
   2.1 run (1912f95c...e7a6bc).

Open at release (no check failed on any of them):

* busy_seen sits on a spare flop off the scan chains, so one register of
  some 16,300 is unscanned.
* A core reset asserted within the cycle in which COMMIT first reads 0 may
  leave TRACK_RESTART set. The interface gives it as a free order, since
  the copied set is lost with the reset. It was seen in a scratch
  simulation only.
* The ECO's bench left out line_errors, since sign-off takes twelve runs.
  Its cases are the same in revisions 02 and 03, and it ran in release
  2.0's sign-off on the base netlist.
* The ECO stage checked the nets that it taps by name, driver and cell
  type. Their polarities rest on sign-off's equiv check.
* The clock leaf that gained the new sink was routed again in full, so the
  mean reg_clk arrival at SS went from 137.15 to 137.30 ps. The clock
  checks passed.
* The register map test did not run on the patched copy, the model's
  self-test had no case for the staged set, and the ECO's planted faults
  needed the default build folder. All three were closed in release 3.0.
* Those of release 2.0, but for the metal-only ECO, now made, and the
  unclocked spare flop clock pins, now 65.

Release 2.0
===========

Release 2.0 is the derivative of release 1.2 for the next tape-out
(*fpn_corrector plan*, Release 2.0, and run record *Release 2.0 outline and
spare gates*). Revision 02 is in the sources, the test cases were made
again (equal to the locked bench's), and the bench runs missing_rule and
missing_resets with the others. The L is 7.56 um shorter, because the band
of rows below the bank columns went from 90 to 76 rows: the box is 245.376
x 209.520 um, 1,855 um2 smaller. Every pin group keeps its edge and order.
Pins on the west and inner edges moved down by up to 7.5 um, and those on
the south edge did not move (*fpn_corrector integration notes*, Release 2.0
derivative notice). Eleven clusters of spare gates stand beside each pair
of lanes, frame control, the register block, the map store, the fill, each
tracker and the scale unit. Their flops are scan flops with tied scan
pins, so a metal-only ECO keeps the block fully scanned. The own checks
now hold utilization with and without the spares to 51.8 to 52.4% and fail
a plain flop that is no synchronizer.

``git checkout 233d3d7 && make release THREADS=8`` rebuilds it. The
release run took 36 min 51 s and built final.def 88df689a...86eaaa, the
layout of the whole run with ``--record`` at faa5366. Figures of that run
(run record *Release 2.0 at 233d3d7*):

================================  ===============================================
Figure                            Release 2.0
================================  ===============================================
verdict at the release bars       SIGNOFF PASS, 31 passed (faults 3 of 3,
                                  record 17 of 17)
setup at SS, func / shift         +38.7 / +205.0 ps
hold at FF                        +13.5 ps
data slew / clock tree, SS        63.4 / 45.4 ps
power at TT on the workload       88.65 mW
IR drop, VDD / VSS                1.07% / 1.00%
die area                          51,411.2 um2
cells, synthesized / placed       61,407 / 86,554 (990 spare cells included)
================================  ===============================================

Setup at SS lost 2.5 ps against release 1.2 on the low half of the gain
product, now in slice 5. That path's slack follows placement by about
12 ps. Utilization is 52.28% at placement start (51.99% without the
spares) and 59.3% routed, the SLVT share 7.6%, and 96.8% of the clock wire
is on M6 and M7. The spare gates draw no measurable power. In the timing
models every pin and arc is kept, the largest rise of a hold constraint at
FF is on map_tvalid (26.4 to 41.9 ps), and the largest fall of a minimum
clock-to-output at FF is on pix_out_ob_row (196.1 to 174.3 ps).

Open at release (no check failed on any of them):

* Those of release 1.2, unchanged: the five surviving mutants, the SRAMs'
  typical-only views, the 128 idle cycles before a mapped line, 61,400
  cells against 54,000 planned, the short reg_clk scan chain, the
  flat-timing hold margin, ECO-5 and ECO-6, a CORRECT_EN-gated queue flush
  or release that no bench run would catch, and what sign-off samples or
  estimates. Starting utilization, open since release 1.1, is now met.
* No metal-only ECO had been made with the spares, so the scheme was
  checked only by the own spare list, sign-off's structure, equiv, rtl,
  lvs and power checks with the spares in place, and the plan's
  description of the layers that such an ECO would change.
* The frame control and register block clusters stand side by side,
  because the register block's cells are placed beside frame control, away
  from the register port's pins on the west edge.
* The spare flops' 66 clock pins are tied low, so the timer reports them as
  unclocked. Sign-off's clocks and constrained checks pass with them.

Release 1.2
===========

Release 1.2 is revision 02 of the block, made as an ECO on the layout of
release 1.1 at the request of chip integration. A mapped line without a map
now sets STATUS.MAP_MISSING and counts in MISSING_COUNT only when
correction is on for that line, so the bit can serve as an alarm at
bring-up, where the camera runs with correction off before any map is
streamed. ID reads 0x4650_4E02 (*fpn_corrector interface*, Revisions). The
released RTL and layout scripts stayed as they were. Every change of
revision 02 was a patch that make applied to a copy, the patched RTL was
synthesized by the same script, and sign-off proved the ECO's netlist
equal to that synthesis and to the patched RTL. The ECO placed 12 gates,
one slew buffer and one hold cell in free sites with every base cell
locked, and routed 39 nets again (run record *Revision 02 ECO on release
1.1's layout*). A metal-only version would have needed spare gates that
release 1.1 did not have (*fpn_corrector plan*, Revision 02 ECO).

``git checkout fda3b93 && make release THREADS=8`` rebuilds it. The commits
after it up to ae022c9 changed only documents and run records. The release
run took 60 min 13 s. It rebuilt release 1.1's layout byte for byte
(final.def 38741021...0e6daf) and signed it off, made the ECO (final.def
ba3f17b8...b30b04) and signed that off with its own configuration, then ran
the own checks on the ECO's layout and built the hand-off set from it. Figures of the ECO's run (run record *Release 1.2 at fda3b93*):

================================  ===============================================
Figure                            Release 1.2 (ECO)
================================  ===============================================
verdicts at the release bars      SIGNOFF PASS, 31 passed (release 1.1);
                                  SIGNOFF PASS, 32 passed (ECO, frozen 8 of 8)
setup at SS, func / shift         +41.2 / +197.2 ps
hold at FF                        +12.7 ps
data slew / clock tree, SS        66.7 / 45.9 ps
power at TT on the workload       89.08 mW
IR drop, VDD / VSS                1.15% / 0.99%
die area                          53,266.2 um2
cells, synthesized / placed       61,407 / 85,485
================================  ===============================================

Every bar of release 1.1 is kept, with 8.6% SLVT, 98.1% of the clock wire
on M6 and M7, latency 9 and 8 pixels a cycle. The bench has two new runs,
missing_rule and missing_resets, and a planted fault that brings back the
old rule fails missing_rule (*fpn_corrector integration notes*, Release 1.2
ECO notice).

Open at release (no check failed on any of them):

* Those of release 1.1, unchanged: the five surviving mutants (no mutant is
  drawn in the new code), the SRAMs' typical-only views, starting
  utilization 50.2%, the 128 idle cycles before a mapped line, 61,400 cells
  against 54,000 planned, the short reg_clk scan chain, the flat-timing
  hold margin, and what sign-off samples or estimates.
* Two behaviours of both revisions are now stated by the interface, with
  no RTL change. Two commits before one frame start can make the earlier
  set active for one frame, and an event in the last cycles before a core
  reset can be lost from STATUS (*fpn_corrector design review*, ECO-5 and
  ECO-6). Both were seen only in scratch simulations.
* A flush or release of the map queue gated by CORRECT_EN would not be
  caught by any bench run, since neither is expected to be visible at the
  ports.
* The ECO's timing models keep every pin and arc of release 1.1's, but the
  worst hold constraint of reg_addr at FF is 30.3 ps against 28.6 ps. The
  register port's worst, at reg_wdata, is unchanged at 57.6 ps.
* The release runs at d8528dd and 3c79fb1 signed off the same layouts, but
  their hand-off sets were wrong. The first carried revision 01's register
  map, and the second took its own extraction instead of sign-off's and
  named the wrong judged layout. Both are mended, with a check for each.
* The ECO's bench cases were made in the build folder and not committed.
  They are committed with the others from release 2.0.

Release 1.1
===========

Release 1.1 has the RTL, function, frequency, outline and grade of release
1.0 and less power (run record *Power recovery at 1.0 GHz*):

* Synthesis gates the clock of every group of registers that shares an
  enable, with the kit's ICGx2 in place of the enable multiplexer. 861
  gates hold 9,123 bits, and 93.9% of the flops sit behind a gate. The
  gates' test inputs are on scan_en. The flip-flops fell from 21.3 to
  13.4 mW.
* The clock tree counts a gate that clocks registers directly as a leaf
  sink, and each SRAM's clock buffer stands beside the nearest register or
  gate of a leaf.
* Each slew repair keeps the margin that the measured gap between its
  estimate and sign-off's extraction needs, and the ECO stage ends with a
  slew repair on its own extraction (run record *Slew margins measured
  against sign-off's extraction*). Slew buffers fell from 16,222 to 11,454.
* Hold repair may use the kit's delay cells and keeps 100 ps of setup
  slack before it pads a shared stem (run record *Hold repair with the
  kit's delay cells*). Hold cells fell from 7,522 to 6,550.

Holding each lane slice to a column was tried and not kept, since it
lengthened the global routes by 7 to 18% (run record *Lane slices held to
columns*).

``git checkout 9fae2c9 && make release THREADS=8`` rebuilds it. The release
run took 31 min. Figures of that run (run record *Release 1.1 at
9fae2c9*):

================================  ===============================================
Figure                            Release 1.1
================================  ===============================================
verdict at the release bars       SIGNOFF PASS, 31 passed (record 17 of 17)
setup at SS, func / shift         +41.2 / +197.2 ps
hold at FF                        +12.7 ps
data slew / clock tree, SS        66.7 / 45.9 ps
power at TT on the workload       89.08 mW (60.9 mW in the SRAMs)
IR drop                           1.15%
die area                          53,266 um2 (245.376 x 217.080 um)
cells, synthesized / placed       61,471 / 85,471
================================  ===============================================

Power fell by 9.6 mW against release 1.0, 25% of the 37.7 mW outside the
SRAMs, against the 10% (94.9 mW) that the release aimed at. The SLVT share
is 8.6%, 98.1% of the clock wire is on M6 and M7, and utilization is 50.2%
at placement start.

Open at release (no check failed on any of them):

* Five mutants survive the sign-off's draw. 26, 29 and 101 are believed
  equivalent but not proven, 90 shows only in a read timing that the
  specification leaves free, and 97 is proven equivalent by the project's
  own proof but not by the sign-off's (run record *Mutant survivors of the
  bench*).
* The SRAMs have a typical timing view only. The SDC derates them by 1.16
  and 0.90, so every slack and power figure through them is an estimate.
* Starting utilization is 50.2% against the specification's 52%, because
  the clock gates removed about 8,000 cells from the RTL for which the
  outline was sized.
* The no-underrun condition needs the 128 idle cycles of the line slot
  before a mapped line. A scratch run underran with 16 idle cycles, and the
  bench drives only lines with 128 or more (*fpn_corrector interface*, Map
  stream interface).
* The design is about 61,500 cells against the 54,000 that the
  specification planned (*fpn_corrector plan*, Cell count at synthesis).
* The reg_clk scan chain holds 264 flops against about 1,066 on the
  others, because chains stay inside one clock domain.
* The hold margin of 12 ps at FF for flat timing at the chip rests on an
  ECO repair to 15 ps on the project's own extraction, because sign-off
  reads scan hops up to 3 ps worse.
* Sign-off's DRC ran on 110 of 550 windows, its rtl check rests 828 of
  49,871 compare points on random cycles, the clock slew check reads the SS
  extraction for every corner, and the hand-off views were not timed in a
  chip.

Release 1.0
===========

Release 1.0 is the first release, with the RTL frozen at 5882e5d.
``git checkout f506159 && make release THREADS=8`` rebuilds it. The release
run took 37 min and built the layout, the whole sign-off run at the release
bars, the own checks and the hand-off set. Figures of that run (run record
*Release 1.0 at f506159*):

================================  ===============================================
Figure                            Release 1.0
================================  ===============================================
verdict at the release bars       SIGNOFF PASS, 31 passed (record 17 of 17)
setup at SS, func / shift         +23.6 / +228.0 ps
hold at FF                        +13.3 ps
data slew / clock tree, SS        71.2 / 45.5 ps
power at TT on the workload       98.7 mW (61.0 mW in the SRAMs)
IR drop                           1.16%
die area                          53,266 um2 (245.376 x 217.080 um)
cells, synthesized / placed       70,766 / 97,522
================================  ===============================================

The SLVT share is 6.7%, 97.5% of the clock wire is on M6 and M7, and
utilization is 52.4% at placement start. Latency is 9 cycles, and the
mutants caught are 28 of 30 and 17 of 20 in control.

Open at release: sign-off's DRC ran on 110 of 550 windows, and its rtl
check covered 771 of 49,871 compare points with random cycles. Every slack
and power figure through an SRAM is an estimate. The clock slew check reads
the SS extraction for every corner. The views were not loaded into a
chip-level run, and five mutants survive.
