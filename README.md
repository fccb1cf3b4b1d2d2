# fpn_corrector

fpn_corrector is the fixed-pattern noise corrector of one sensor port of a high-speed camera
processor. It takes 8 pixels of 16 bits a cycle and returns each one as
clamp((raw - black - dark x scale) x gain), with per-pixel dark and gain values from compressed maps
that the fabric streams in line by line, a black level tracked per column over the optical-black rows,
and a dark scale that follows exposure and temperature once a frame. It is one flat block of about
64,100 cells and ten SRAM macros in an L-shaped outline on ASAP7, built to long-life grade (a 6% aged
late derate on top of 5% OCV). Release 3.0 is one layout of revision 03 that signs off twice, at
1.0 GHz against the specification's limits and at 1.1 GHz against the limits of a faster speed grade.
Release 3.0 is the released design, rebuilt from commit 27b2c01. The main branch holds release 4.0,
an area-recovery derivative of it that is not yet signed off (Release 4.0 below). Releases 2.1 and
2.0 are rebuilt from their commits.

![Placed cells by unit, spare gate clusters, SRAMs, notch and pin groups](doc/fpn_corrector_layout.png)

The picture shows the L with its notch, the ten SRAMs, the placed cells coloured by unit (lane slices 0
to 7 with their decoders and FIFOs in a darker shade, map store and fill, tracker and scale, control and
registers), the spare gate clusters boxed in orange and the pin groups on the outline. `make picture`
drew it with `scripts/layout_picture.py` from the final DEF of the release 3.0 run (final.def
a7d30c49...aaddf218), and runs/fpn_corrector_routed.png shows its routed wires.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip team's guide is
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The tools that the build uses, and which one runs
each step, are in [tools/README.rst](tools/README.rst).

## Targets and results

The figures come from the release 3.0 run: `make release THREADS=8` from a clean checkout of
27b2c01 with an empty build folder, which built the layout and gave **SIGNOFF PASS** at the release
bars in both configurations on the same final database, recorded in
[runs/release_3_0.rst](runs/release_3_0.rst). Slacks and power that involve the SRAMs rest on their
typical-only views and are estimates.

| target (specification, and the 1.1 GHz grade) | limit | 1.0 GHz | 1.1 GHz |
|---|---|---|---|
| core_clk period, setup at SS 0.63 V 100 C, 5% OCV plus 6% aged late derate, 30 ps uncertainty | 1.0 ns and 0.909 ns; slack >= 0 (release bar +20 ps) | +124.0 ps func, +238.2 ps shift | +33.0 ps func, +147.2 ps shift |
| fabric_clk 800 MHz, reg_clk 100 MHz, asynchronous | slack >= 0, crossings bounded at one core period | included above; crossings check passes | included above; crossings check passes |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 (release bar +12 ps at FF) | +29.0 ps SS, +13.1 ps FF | the same |
| port budgets: pixel in 450 ps, pixel out 500 ps, map stream 550 ps, register port 4 ns outside | in the SDC, met | sdc and slack pass | sdc and slack pass, 91 ps less inside on the core_clk ports |
| max transition at SS, data / clock | 80 / 50 ps (release bar 66.7 ps data) | 66.2 ps / 46.5 ps (own check at every clock tree pin) | the same |
| clock wire above the leaf buffers on M6 and M7 | at least 90% | 97.0% (own check) | the same layout |
| SLVT share of cells | at most 32% | 9.1% (own check) | the same layout |
| pixel latency, input register to output register | fixed, at most 12 cycles | 10 cycles in every bench run | 10 cycles |
| throughput | 8 pixels a cycle | 8.0 (bench workload) | 8.0 at the grade's clocks |
| starting utilization over the L | 52% (51.8 to 52.4%) | 52.34% with the spare gates, 52.06% without them (own check at placement start); 59.2% routed | the same layout |
| outline | die area at most 52,471.21 um2 | 52,471.2 um2 (245.376 x 213.840 um box, notch 122.688 x 106.920 um) | the same |
| static IR drop per rail | at most 2%, SRAMs at 3 and 5 mW (3.3 and 5.5 mW at 1.1 GHz) | 1.09% on VDD, 1.13% on VSS | 1.20% on VDD, 1.24% on VSS |
| power at TT on the workload, each grade at its own clocks | release 2.0's bar 94.9 mW; reported at 1.1 GHz | 90.56 mW, 60.94 mW of it in the SRAMs (Liberty plus the limits' 34 mW) | 99.20 mW, 66.86 mW of it in the SRAMs (Liberty plus the limits' 37.4 mW) |
| modes, full scan, clock gating | func and shift | both timed; 16 chains of up to 1,122 flops (own scan shift simulation passes) | the same |
| spare gates for metal-only ECOs | about 1% of the cell area | 11 clusters, 902 gates and 88 ties, 105.9 um2, all free (own check) | the same layout |
| cells | about 54,000 planned | 63,885 synthesized by sign-off's count, 85,531 placed | the same netlist |
| signals M1 to M7, power M8 and M9 | | routing check passes with top layer M7 | the same |
| verification | | bench 12 runs, coverage 99.8% lines and 99.0% branches, mutants 28 of 30 and 17 of 20 in control, 5 planted faults caught | bench 12 runs of the grade's cases at 0.91, 1.25 and 10 ns; coverage, mutants and gate-level runs on them |

## Release 4.0 (in development)

Release 4.0 is an area-recovery derivative of release 3.0 for a camera processor that carries two of
these correctors: the same function, ports, registers, latency (10), throughput (8 pixels a cycle) and
ID (0x4650_4E03), in less area, signed off at 1.0 GHz and at the 1.1 GHz grade on one layout. Part one
has reached the RTL freeze, the new outline and a first full pass; closure at the release bars, the
hand-off set and the release come next. Release 3.0 stays the released design.

![Release 4.0 first pass, placed cells by unit](runs/fpn_corrector_4_0_first_pass.png)

- Where the area went in release 3.0 is in runs/area_3_0.rst, written by scripts/area_report.py
  (`make area-report`). The decoders held 37.7% of the standard-cell area, most of it in their
  four-word queues and read data registers.
- Four RTL changes, each measured by synthesizing its unit alone (`make unit-area`) and each passing
  the locked bench at both grades (doc/plan.rst, Release 4.0, Area recovery): the decoders' queue loads
  from the bank's read register, the queue holds three words with each read issued one cycle before a
  certain word drop, the value stage writes the FIFO, and the store keeps one request register per
  decoder. Synthesized standard-cell area fell from 9,626.3 to 8,594.1 um2 (10.7%) and the cell count
  from 63,885 to 57,215 (runs/area_4_0.rst). The trials are in runs/area_recovery_4_0.rst.
- The decoder unit test (`make decoder-unit`, tests/decoder_unit) drives all sixteen decoders on the
  real map store with random and directed streams against the model, checks that no step is lost for
  want of a word, and fails on five broken copies of the RTL, two of them the mutants that the locked
  bench leaves alive.
- The RTL is frozen at fc79cf9. The L keeps its width, notch and pin groups, and its band of rows
  shrinks from 84 to 60 rows: box 245.376 x 200.880 um (49,291.1 um2, 6.1% smaller), 52.32% at
  placement start with the spare gates and 52.01% without them.
- Scan chain 13 now shifts on fabric_clk, since the smaller core domain fills 13 chains and the
  fabric domain two (doc/integration.rst, Release 4.0 in development).

The first full pass (runs/first_pass_4_0.rst) built the layout at 6208f2f (final.def
1a9d1b31...4ded6bee5c) and gave **SIGNOFF PASS** in both configurations with --record, and every own
check of both grades passed. Figures from those runs; the documents are at the commit that carries
this section:

| | 1.0 GHz | 1.1 GHz | release 3.0 |
|---|---|---|---|
| setup at SS, func / shift | +130.8 / +271.9 ps | +39.8 / +180.9 ps | +124.0 / +33.0 ps func |
| hold at FF | +13.2 ps | the same | +13.1 ps |
| data slew / clock tree pins at SS | 68.9 / 47.8 ps | the same | 66.2 / 46.5 ps |
| power at TT on the workload | 88.17 mW | 96.60 mW | 90.56 / 99.20 mW |
| IR drop, VDD / VSS | 1.09% / 1.04% | 1.19% / 1.14% | 1.09% / 1.13% at 1.0 GHz |
| SLVT, clock wire on M6 and M7 | 15.1%, 95.3% | the same | 9.1%, 97.0% |
| cells synthesized, placed | 57,215, 82,147 | the same | 63,885, 85,531 |
| placed standard-cell area | 12,144.8 um2 | the same | 13,524.1 um2 |
| die box | 49,291.1 um2 | the same | 52,471.2 um2 |
| coverage, mutants | 99.78% / 98.96%, 27 of 30 and 17 of 20 | | 99.78% / 99.00%, 28 of 30 and 17 of 20 |

`.ci/run` passed with an empty HOME in a fresh clone of 730412d in 7 min 23 s, with the map decoder
unit test in it.

Open, with the reasons:

- The data slew (68.9 ps at SS) is over the release bar of 66.7 ps, though under the specification's
  80 ps, so release 4.0 does not yet meet the release bars. The setup repair after the clock tree
  inserted 8,367 buffers where release 3.0's inserted 6, and its cause was not traced.
- Branch coverage is 98.96% against release 3.0's 99.00%. The same four branches are uncovered, and
  the changed units have fewer branches, so they weigh more. The bench is locked.
- Two mutants survive the locked bench. Mutant 20 is new (the bench's pause frame no longer reaches
  it), and mutant 29 can now cost a decoder step. The decoder unit test catches both
  (runs/mutant_survivors.rst, Release 4.0). The mutant check passes its thresholds, so no pending row
  stands for them.
- One value fewer is decoded before a line starts, so a map that breaks the encoder's bound of 8
  escapes underruns in some lines that release 3.0 corrected exactly (R5-1); within the bound both
  releases give the same pixels.
- The read latency has no spare cycle left at the worst slot wait, so a transport register on the
  bank buses would need the fourth queue word back (R5-5).
- The limits still hold the die to release 3.0's box until the new box is locked. The hand-off set
  was not built for release 4.0, and no `make release` has run on it. `make release` on this branch
  would judge release 4.0 at the release bars and fail on the data slew.

## Release 3.0

Release 3.0 is commit 27b2c01, the faster speed grade's tape-out: one layout of revision 03, built
to the 1.1 GHz constraints, that signs off at 1.0 GHz against the specification's limits and at
1.1 GHz against the grade's limits (doc/plan.rst, Release 3.0). `make release THREADS=8` from a clean
checkout with an empty build folder built the layout (final.def a7d30c49...aaddf218), gave
**SIGNOFF PASS** to both configurations at the release bars, passed every own check of both grades
and built the hand-off set of both grades in 84 minutes 36 seconds (runs/release_3_0.rst).
`git checkout 27b2c01 && make release THREADS=8` rebuilds it. The quick start below, run as written in
a fresh clone with an empty HOME, rebuilt the same final.def; its 1.0 GHz run first failed to copy the
project for the planted faults on a full disk and passed when run again with room (runs/release_3_0.rst).

What changed against release 2.1:

- Revision 03 is in the RTL: the ECO's RTL, model, scenario, interface and register map generator
  patches were applied and the cases made again, equal to the locked ones. The config run carries
  the restart sequence, so the bench keeps twelve runs with line_errors, both revision 03 faults fail
  it, and busy_seen is an ordinary register on a scan chain.
- Three RTL changes for speed, each named after the report that called for it (runs/grade_1100_trial.rst):
  the gain product in four partial products with one more stage, so the latency is 10 cycles, fixed;
  the slice clock gates without pix_in_valid; and the dark scale's addend and table step registered
  (at most 73 cycles a scale). The RTL is frozen at 14044f0.
- The L's band of rows below the bank columns grows from 76 to 84 rows (box 245.376 x 213.840 um) for
  52% starting utilization; every pin keeps its edge, layer, order and x, and 387 signal pins moved
  up by up to 4.32 um
  (doc/integration.rst, Release 3.0 notice).
- The grade has its own configuration (signoff/fpn_corrector_1100.toml with the locked 1.1 GHz limits),
  SDCs per mode and design description. Its bench runs all three clocks at the grade's periods, which
  the testbench takes from plusargs, on the grade's cases in tests/cases_1100, written by the model
  with the grade's map source allowance (runs/grade_bench_1100.rst). The 1.0 GHz runs are unchanged.
- The hand-off set holds timing models, aged timing and port timing for each grade, each made with
  that grade's SDCs and sign-off run, and its manifest lists both grades.
- CI runs in three make jobs, with the two grades' early runs side by side.

Closed in this release: the die-area goal (the limits now name this outline's box), the grade's power
and IR drop (judged at the grade's own clocks), the bench at the grade's clock ratio (R4-1, R4-5), the
hand-off views for both grades (R4-6), and CI under 15 minutes (`.ci/run` passed in 8 min 42 s with
an empty HOME in a fresh clone of 2676ab3, with the release run beside it).

Open, with the reasons (no check failed on any of them):

- Hold at FF (+13.1 ps on map_tdata[42] into the fill FIFO, bar 12 ps) and data slew (66.2 ps at a
  hold buffer's input, bar 66.7 ps) still have little margin; neither dropped below its bar, so the
  layout was not changed for them (runs/worst_paths.rst, Release 3.0).
- Power is judged on the whole workload run, in which mapped lines fill 55% of the core cycles.
  Scratch power runs over the mapped lines of one frame alone give 96.75 mW at 1.0 GHz, above release
  2.0's bar of 94.9 mW, and 106.16 mW at 1.1 GHz; they are estimates, not judged (R4-12).
- Each SRAM's power is its Liberty power plus the limits' 3 or 5 mW (3.3 or 5.5 mW at 1.1 GHz), as
  sign-off adds it, so power and IR drop carry more SRAM power than the specification's figures
  alone; without the added power the totals are 56.56 and 61.80 mW (R4-13).
- The locked 1.0 GHz cases check only latency and flags on the rest of a line in which a fabric reset
  comes; the grade's cases check it exactly. A next line whose block was already selected is checked
  for latency and flags only in both grades (R4-11). Two planted faults cover the grade's blocks and
  fabric_reset cases, and none is special to its missing_resets case (R4-17).
- The grade's bench applies a 0.91 ns core period, since the testbench's 1 ps resolution rounds the
  half period; the grade's runs also pass at 0.908 ns in scratch runs (R4-14). No bench run has a
  slot under 640 cycles.
- The two grades' timing models are the same within 0.1 ps, since the arcs do not depend on the
  period; neither grade's views have been loaded into a chip-level timing run.
- Those of release 2.0 below, unchanged: the five surviving mutants, the SRAMs' typical-only views,
  the 128 idle cycles before a mapped line, 63,900 cells against 54,000 planned, the short reg_clk scan
  chain, the flat-timing hold margin, ECO-5 and ECO-6, a CORRECT_EN-gated queue flush or release that
  no bench run would catch, and what sign-off samples or estimates (DRC on 110 of 550 windows, rtl
  with 783 of 52,220 points on random cycles).

## Release 2.1

Release 2.1 is commit ed8d13d, revision 03 of the block as a metal-only ECO on release 2.0's layout.
From a clean checkout with an empty build folder, `make release THREADS=8` rebuilt release 2.0 byte
for byte (final.def SHA-256 88df689a...86eaaa), gave it **SIGNOFF PASS** at the release bars, made the
ECO and gave it **SIGNOFF PASS** at the release bars with its own configuration (frozen table kept,
goals met, both planted faults caught), passed every own check of both layouts and built the
hand-off set from the ECO's layout in 69 minutes 43 seconds (runs/release_2_1.rst).
`git checkout ed8d13d && make release THREADS=8` rebuilds it.

What changed against release 2.0:

- CTRL.TRACK_RESTART acts once: it clears itself in the staged set in the first reg_clk cycle in which
  COMMIT reads 0 after the core's copy, a CTRL write that completes in that cycle keeps its value, a
  commit lost to a core reset leaves the bit as written, and ID reads 0x4650_4E03
  (doc/interface.rst; doc/integration.rst, Release 2.1 ECO notice).
- At ed8d13d the sources stayed at revision 02, so make still built release 2.0. The RTL, model,
  scenario, interface and register map generator changes were patches in eco/ that make applied to a
  copy, and eco/layout.tcl rewired nine spare gates of the register block's cluster in release 2.0's
  final DEF, held every other net as a special net and routed the 24 changed nets on M2 to M4
  (doc/plan.rst, Revision 03 ECO; runs/eco_rev03.rst). From release 3.0 revision 03 is in the RTL and
  the ECO stage has left the sources.
- Its own sign-off configuration judged the ECO: the locked limits, a [frozen] table that kept
  base_layers, ports, pins, pin order, outline and the clock tree (but the one new sink) and held
  M5 to M9 with V4 to V8, goals of no cell added, removed, resized or moved and at most 28 nets
  rerouted, and the locked bench on the patched copy's cases with the run track_restart_once in
  place of line_errors (sign-off takes twelve runs).
- The masks that changed are M1 to M4 and V1 to V3. The LEF, the SDCs and the clock-layer report are
  release 2.0's. runs/fpn_corrector_rev03_spares.png rings the nine used spares in magenta, drawn by
  `scripts/layout_picture.py` from the ECO's final.def of the release 2.1 run (1912f95c...e7a6bc).

No bar of release 2.0 moved: setup (+38.7 ps func, +205.0 ps shift), hold (+13.5 ps FF), data slew
(63.4 ps), clock tree slew (45.4 ps), power (88.65 mW), IR drop (1.07%) and SLVT share (7.6%) are
release 2.0's, on the same paths, because every new path is on reg_clk with nanoseconds of setup to
spare. The new paths' worst hold at FF is +55.7 ps and the changed nets' worst slew 58.7 ps. In the
timing models the setup constraint of reg_addr at SS rises by up to 26.3 ps (worst 939.8 ps of its
4 ns budget) through the ID decode; no hold constraint at FF rises by more than 0.3 ps.

Open in release 2.1, with the reasons (no check failed on any of them):

- The register that the ECO added (busy_seen, on a spare flop) is off the scan chains, so one register
  of some 16,300 is unscanned. (From release 3.0 it is an ordinary register on a chain.)
- A core reset asserted within the cycle in which COMMIT first reads 0 may leave TRACK_RESTART set;
  the interface gives it as a free order, since the copied set is lost with the reset. Seen in a
  scratch simulation only; no bench run can place a reset that exactly.
- The ECO's bench left out line_errors, since sign-off takes twelve runs; its cases are the same in
  revision 02 and 03, and it ran in release 2.0's sign-off on the base netlist.
- The ECO stage checked the nets that it taps by name, driver and cell type; their polarities rest on
  sign-off's equiv check.
- The clock leaf that gained the new sink was routed again in full, so its 14 other sinks' arrivals
  moved; the mean reg_clk arrival at SS went from 137.15 to 137.30 ps, and the clock checks passed.
- tests/regmap_test.py was written for revision 02 and did not run on the patched copy, model/selftest.py
  had no case for the staged set, and the ECO's planted faults needed the default build folder. All
  three are closed on main.
- Those of release 2.0 below, but for the metal-only ECO, then made, and the 66 unclocked spare flop
  clock pins, then 65.

## Release 2.0

Release 2.0 is commit 233d3d7. From a clean checkout with an empty build folder, `make release
THREADS=8` built the layout, gave **SIGNOFF PASS** at the release bars with the locked revision 02
bench (31 checks passed; frozen, antenna and levels not applicable; record 17 of 17 within 2% of
runs/signoff.csv), passed every one of the project's own checks and built the hand-off set in
36 minutes 51 seconds (runs/release_2_0.rst). A checkout of 233d3d7 and `make release THREADS=8` rebuild it.

What changed against release 1.2:

- Revision 02 is in the sources. The ECO's patches of the RTL, the model, the cases and the register
  map generator were applied, the test cases made again (equal to the locked bench's), and the bench
  runs missing_rule and missing_resets with the others. A planted fault that puts the old rule back
  fails missing_rule. The RTL is frozen again there (doc/plan.rst, Revision 02 ECO).
- The L is 7.56 um shorter: the band of rows below the bank columns went from 90 to 76 rows, since
  the width is held by the strips beside the bank columns (doc/plan.rst, Release 2.0). The die box is
  1,855 um2 smaller, and every pin group keeps its edge and order; pins on the west and inner edges
  moved down by up to 7.5 um, those on the south edge did not move (doc/integration.rst, Release 2.0
  derivative notice).
- Eleven clusters of spare gates stand beside each pair of lanes, frame control, the register block,
  the map store, the fill, each tracker and the scale unit. Their flops are scan flops with tied scan
  pins, so a metal-only ECO keeps the block fully scanned. scripts/spare_list.py checks them and writes
  the hand-off's spare list.
- The own checks hold utilization with and without the spares to 51.8 to 52.4%, fail a plain flop
  that is no synchronizer, and the hand-off comparison gives a table of pin moves and of the port
  timing of the models.

Figures that moved against release 1.2, and why:

- Setup at SS is +38.7 ps against +41.2 ps. The worst path is still the low half of the gain product
  in a lane (slice 5). Its slack follows placement: two layouts of the new outline that differed only in
  where one spare cluster stood gave +50.5 and +38.7 ps on that lane's product (runs/floorplan_2_0.rst).
- Setup in shift mode is +205.0 ps against +197.2 ps.
- Hold at FF is +13.5 ps against +12.7 ps, on a pixel input and on hops from the trackers into the lanes.
- Power at TT is 88.65 mW against 89.08 mW; the spare gates draw no measurable power (their leakage is
  0.12 uW in all, by the sign-off power check).
- IR drop is 1.07% against 1.15%, and the routed utilization 59.3% against 57.1%, both from the
  smaller core.
- The timing models keep every pin and arc; the largest rise of a hold constraint at FF is on
  map_tvalid (26.4 to 41.9 ps), and the largest fall of a minimum clock-to-output at FF on
  pix_out_ob_row (196.1 to 174.3 ps) (doc/integration.rst, Release 2.0 derivative notice).

Open, with the reasons (no check fails on any of them):

- Those of release 1.2 below, unchanged: the five surviving mutants, the SRAMs' typical-only views,
  the 128 idle cycles before a mapped line, 61,400 cells against 54,000 planned, the short reg_clk scan
  chain, the flat-timing hold margin, ECO-5 and ECO-6, a CORRECT_EN-gated queue flush or release that
  no bench run would catch, and what sign-off samples or estimates. Starting utilization, open since
  release 1.1, is now met.
- No metal-only ECO has been made with the spares yet, so the scheme is checked only by the own
  spare list, sign-off's structure, equiv, rtl, lvs and power checks with the spares in place, and
  the plan's description of the layers such an ECO would change.
- The frame control and register block clusters stand side by side, because the register block's
  cells are placed beside frame control, away from the register port's pins on the west edge.
- The spare flops' 66 clock pins are tied low, so the timer reports them as unclocked; sign-off's
  clocks and constrained checks pass with them.

## Release 1.2

Release 1.2 is commit fda3b93, revision 02 of the block, made as an ECO on the layout of release 1.1 at
the request of chip integration. A mapped line without a map now sets STATUS.MAP_MISSING and counts in
MISSING_COUNT only when correction is on for that line, so the bit can serve as an alarm at bring-up,
where the camera runs with correction off before any map is streamed, and ID reads 0x4650_4E02
(doc/interface.rst, Revisions). From a clean checkout with an empty build folder,
`make release THREADS=8` rebuilt release 1.1's layout byte for byte and signed it off, made the ECO on
it and signed that off with its own configuration (signoff/fpn_corrector_rev02.toml): **SIGNOFF PASS**
at the release bars for both, with the ECO's frozen check passing against release 1.1's final layout.
It then passed every one of the project's own checks on the ECO's layout and built the hand-off set
from it, in 60 minutes (runs/release_1_2.rst). A checkout of fda3b93 and `make release THREADS=8`
rebuild it; the commits after it up to ae022c9 changed only documents and run records.

How it was made, at fda3b93: the released RTL and layout scripts stayed as they were. Every change of
revision 02 (RTL, model, bench, cases and the register map generator) was a patch in eco/ that make
applied to a copy in the build folder. The patched RTL was synthesized by the same script, and sign-off
proved the ECO's netlist equal to that synthesis and to the patched RTL. eco/layout.tcl edited release 1.1's final
database by hand: 12 gates, one slew buffer and one hold cell, placed in free sites beside their pins
with every base cell locked, and 39 nets routed again (runs/eco_rev02.rst). A metal-only version would
have needed spare gates that release 1.1 does not have (doc/plan.rst, Revision 02 ECO).

Every bar of release 1.1 is kept: setup +41.2 ps at SS, hold +12.7 ps at FF, data slew 66.7 ps, clock
slew 45.9 ps, 8.6% SLVT, 98.1% of the clock wire on M6 and M7, 89.1 mW at TT, 1.15% IR drop, latency 9
and 8 pixels a cycle. The bench has two new runs, missing_rule and missing_resets, and a planted fault
that brings back the old rule fails missing_rule. The integration notes say what changed in the views
(doc/integration.rst, Release 1.2 ECO notice).

Open in release 1.2, with the reasons (no check failed on any of them):

- Those of release 1.1 below, unchanged: the five surviving mutants (the draw of the patched RTL is the
  same, with no mutant in the new code), the SRAMs' typical-only views, starting utilization 50.2%,
  the 128 idle cycles before a mapped line, 61,400 cells against 54,000 planned, the short reg_clk
  scan chain, the flat-timing hold margin, and what sign-off samples or estimates.
- Two findings of the review of revision 02 are behaviours of both revisions that the interface now
  states, with no RTL change: two commits before one frame start can make the earlier set active for
  one frame, and an event in the last cycles before a core reset can be lost from STATUS
  (doc/design_review.rst, ECO-5 and ECO-6). Both were seen only in scratch simulations.
- A flush or release of the map queue gated by CORRECT_EN would not be caught by any bench run: a
  decoder start clears the FIFOs and a line without a map pops nothing, so neither is expected to be
  visible at the ports.
- The ECO's timing models keep every pin and arc of release 1.1's, but the worst hold constraint of
  reg_addr at FF is 30.3 ps against 28.6 ps (doc/integration.rst, Release 1.2 ECO notice). The ID
  decode was padded to release 1.1's worst hold slack from reg_addr on the project's own timing, and the model
  still moved by 1.7 ps; the register port's worst, at reg_wdata, is unchanged at 57.6 ps.
- The release runs at d8528dd and 3c79fb1 signed off the same layouts, but their hand-off sets were
  wrong: the first carried revision 01's register map, the second took its own extraction instead of
  sign-off's and its manifest named the wrong judged layout. Both are mended, with a check for each
  (runs/release_1_2.rst).
- The ECO's bench cases were made by the patched model in the build folder and were not committed in
  release 1.2. From release 2.0 they are committed in tests/cases with the others.

## Release 1.1

Release 1.1 is commit 9fae2c9, with the same RTL, function, frequency, outline and grade as release
1.0 and less power. From a clean checkout with an empty build folder, `make release THREADS=8` gave
**SIGNOFF PASS** at the release bars (31 checks passed; frozen, antenna and levels not applicable;
record 17 of 17 within 2% of runs/signoff.csv), passed every one of the project's own checks and
built the hand-off set in 31 minutes. A checkout of 9fae2c9 and `make release THREADS=8` rebuild it, and
the release 1.2 run rebuilds the same layout and signs it off as the start of the ECO.

What changed, in the order of what it gained (runs/power_recovery.rst):

- Synthesis gates the clock of every group of registers that shares an enable, with the kit's ICGx2 in
  place of the enable multiplexer: 861 gates hold 9,123 bits, and 93.9% of the flops now sit behind
  a gate. The gates' test inputs are on scan_en, and the equivalence proof takes them as enables. The
  flip-flops fell from 21.3 to 13.4 mW, and the synthesized cells from 70,766 to 61,471.
- The clock tree counts a gate that clocks registers directly as a leaf sink, in its trunk rule and in
  the clock-layer check, and each SRAM's clock buffer stands beside the nearest register or gate of a
  leaf.
- Each slew repair keeps the margin that the measured gap between its estimate and sign-off's
  extraction needs (runs/slew_margin.rst), and the ECO stage ends with a slew repair on its own
  extraction. Slew buffers fell from 16,222 to 11,454.
- Hold repair may use the kit's delay cells, repairs only the ends under its margin, and keeps 100 ps
  of setup slack before it pads a shared stem (runs/hold_repair.rst). Hold cells fell from 7,522 to
  6,550, and the pixel valid input into the slice clock gates, the worst path of release 1.0, left
  the worst paths at SS (+62 ps by the project's own timing on the release run's extraction).

Against release 1.0, power at TT fell from 98.7 to 89.1 mW, which takes 9.6 mW (25%) off the
37.7 mW outside the SRAMs, against the 10% (94.9 mW) that release 1.1 aimed at. The SRAMs draw the
same 60.9 mW in both, since neither their views nor their activity changed. Setup at SS rose from
+23.6 to +41.2 ps, and hold at FF is +12.7 ps against +13.3 ps, above the 12 ps kept for flat timing
at the chip. The two breakdowns are runs/power_breakdown_1_0.rst and runs/power_breakdown_1_1.rst,
and runs/clock_gates_1_1.tsv lists each gate with its flops and its open share on the workload.

Tried and not kept: holding each lane slice to a column lengthened the global routes by 7 to 18%
(runs/slice_regions.rst), and a higher slew aim for the clock tree saved ten buffers for 4 ps of
setup.

Open, with the reasons (no check fails on any of them):

- Five mutants survive the sign-off's draw: 26, 29 and 101 are believed equivalent but not proven (the
  equivalence checker ends without an answer on the whole block, and the SRAMs are free boxes to it), 90
  shows only in a read timing that the specification leaves free, and 97 is proven equivalent by the project's
  own proof but not by the sign-off's (runs/mutant_survivors.rst). They are weaknesses of the bench.
- The SRAMs (fakeram_256x64, fakeram_256x128) have a typical timing view only. The SDC derates them by
  1.16 and 0.90, and every slack through them is an estimate, as is their power, which the
  specification's limits fix at 3 and 5 mW each on top of their Liberty power.
- Starting utilization is 50.2% against the specification's 52%. The outline was sized at RTL freeze,
  and the clock gates removed about 8,000 cells of enable multiplexers from the same RTL.
- The no-underrun condition needs the 128 idle cycles of the line slot before a mapped line. A scratch
  run underran with 16 idle cycles, and the bench drives only lines with 128 or more
  (doc/interface.rst, Map stream interface).
- The design is about 61,500 cells against the 54,000 that the specification planned. The map decoders
  hold a four-word buffer, the fill FIFO is 8 x 130 bits and the tracker keeps 128-bit words in
  registers (doc/plan.rst, cell count).
- The reg_clk scan chain holds 264 flops against about 1,066 on the others, because that clock domain
  has only 264 scan flops and chains stay inside one domain.
- The hold margin of 12 ps at FF for flat timing at the chip rests on an ECO repair to 15 ps on the project's
  own extraction, because sign-off reads scan hops up to 3 ps worse.
- The sign-off DRC ran on 110 of 550 windows of the die, its rtl check rests 828 of 49,871 compare
  points on random cycles, the clock slew check reads the SS extraction for every corner, and the
  hand-off views were not timed in a chip.

## Release 1.0

Release 1.0 is commit f506159. From a clean checkout of it with an empty build folder,
`make release THREADS=8` built the layout, ran `signoff run signoff/fpn_corrector.toml --release`,
which gave **SIGNOFF PASS** (31 checks passed; frozen, antenna and levels not applicable), passed every
one of the project's own checks and built the hand-off set in 37 minutes. Its figures are in
[runs/release_1_0.rst](runs/release_1_0.rst): setup +23.6 ps and hold +13.3 ps, 98.7 mW at TT, 70,766
synthesized cells. A checkout of f506159 and `make release THREADS=8` rebuild it.

## Building and checking

The project needs the installed `signoff` command, which is the project's sign-off, and the team's
synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

Quick start, from a clean checkout (`build/` may be a link to a larger disk; a build fills about 5 GB,
and each whole run copies the project once for each planted fault, so leave room for five copies):

    make gds THREADS=8                          # synthesis and layout, about 5 minutes on 8 threads
    make check-floorplan check-spares picture   # floorplan and scan targets, spare list, pictures
    make signoff THREADS=8                      # both grades' whole sign-off runs and own checks

Only a last line of SIGNOFF PASS is a sign-off. `make release THREADS=8` does the same at the release
bars and builds the hand-off set. The layout is built to the 1.1 GHz grade's constraints, and each
whole run takes about 35 to 40 minutes on 8 threads.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the map decoder unit test, the flow through placement, equivalence of the placed netlist, the early sign-off runs of both grades, the floorplan and scan target checks, the self-tests of the own checks, the model, the spare list, the register map generator and the hand-off comparison, and the 1.1 GHz grade's bench at its own clocks; `.ci/run` runs it in three jobs of four threads |
| `make gds` | the flow from synthesis to the merged GDS in `build/layout` |
| `make decoder-unit` | the map decoders of all lanes on the map store and their clock gates, with random blocks of six fixed seeds and directed lines against the model, in about 30 s; `make decoder-unit-broken` checks that five broken copies of the RTL fail it ([tests/decoder_unit/README.rst](tests/decoder_unit/README.rst)) |
| `make unit-area UNIT=fpn_lane_slice UNIT_REV=commit` | one unit of the RTL at a commit synthesized alone at 909 ps, for the area of a change (doc/plan.rst, Release 4.0) |
| `make area-report AREA_REPORT=file` | cells and area by unit against the specification's estimates, by function inside a decoder, and the layout's added cells by class and by the nets they sit on (runs/area_3_0.rst, runs/area_4_0.rst) |
| `git checkout 27b2c01 && make release THREADS=8` | release 3.0, the released design: its layout, both grades' sign-off runs at the release bars, the own checks and the hand-off set of both grades (runs/release_3_0.rst) |
| `make signoff THREADS=8` | the whole sign-off run of each grade on the one layout (signoff/fpn_corrector.toml at 1.0 GHz, signoff/fpn_corrector_1100.toml at 1.1 GHz), each followed by the project's own checks (utilization, SLVT share, clock layers, spare gates, clock slew, derates, scan shift simulation, four-state check), all of them even when one fails; runs/signoff.csv was recorded at 8 threads |
| `make own-checks GRADE=1100` | the own checks against one grade's run (1000 or 1100; worst-paths and power-breakdown take GRADE too) |
| `make release THREADS=8` | the layout, both grades' sign-off runs at the release bars, the own checks and the hand-off set |
| `make path-classes STAGE=5_cts` | the worst setup slack of each path class at a placed or clock-tree stage, with the stage's own wire estimate (runs/grade_1100_trial.rst) |
| `git checkout ed8d13d && make release THREADS=8` | release 2.1: release 2.0's layout rebuilt byte for byte and the revision 03 ECO made on it, both signed off at the release bars with their own configurations, the own checks of both and the hand-off set of the ECO (runs/release_2_1.rst) |
| `git checkout 233d3d7 && make release THREADS=8` | release 2.0: its layout, the sign-off run at the release bars, the own checks and the hand-off set (runs/release_2_0.rst) |
| `make handoff` | GDS, LEF, netlist, SPEF, the SDCs of both grades, the clock-layer report, the register map and the spare list once, and for each grade its Liberty at SS, TT and FF, aged timing report and port timing report from its own SDCs and sign-off run, with a manifest of the final layout in `build/handoff`, described in [doc/integration.rst](doc/integration.rst) |
| `make compare-handoff OLD_HANDOFF=folder` | a reStructuredText table of the views that changed between that hand-off set and `build/handoff` (or NEW_HANDOFF): files, LEF pins, Liberty pins and arcs, netlist instances and SPEF nets, with tables of the pins that moved, of the port timing of the models by grade and of the port slack of each grade |
| `make check-spares` | the spare gate list of the final DEF in `build/spares`, which fails on an unplaced spare, an input off its tie, a driven output, a spare on a scan net, or a cluster's mix or spread off the settings; with SPARES_USED a listed spare must be used and every other free |
| `make regmap` | the register map view of revision 03 (CSV and C header) from the register tables of doc/interface.rst, the config case made from it, and the 1.1 GHz grade's cases, which sign-off compares with the committed ones |
| `make worst-paths` | the worst setup and hold paths of the whole run, summarized |
| `make slew-gap` | each layout stage's slew estimate against sign-off's SS extraction, in `build/slew_gap/report.txt` (runs/slew_margin.rst) |
| `make clock-tree-report` | buffers, gates, sinks, wire and levels of each clock tree in the final DEF, in `build/clock_tree/report.txt` |
| `make power-breakdown` | power of the whole run by cell class, by unit and behind each clock gate with its open share, in `build/power` |
| `make picture` | the layout pictures from the final DEF |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |

`.ci/run` installs what it needs and calls `make ci`. `build/` is the build folder; each stage is
redone when the content of its inputs changes. The folders are:

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench, four-state check, SRAM simulation models |
| model/ | bit-exact reference model, map encoder and the generator of tests/cases and, with `--grade 1100`, tests/cases_1100 |
| tests/ | generated test vectors, planted faults, mutant patches for the equivalence proofs and tests of the own checks |
| constraints/ | SDC by mode (func, shift) for each grade (the 1.1 GHz files end in _1100) |
| flow/ | layout stages in OpenROAD Tcl, the kit tightening script and the GDS merge |
| scripts/ | the project's own checks, the register map generator, the layout picture, the worst-path summary, the slew gap measurement, the power breakdown, the clock tree report, the hand-off manifest and the comparison of two hand-off sets |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | the run table and records |
| doc/ | specification, interface, integration notes, review and the generated register map view |
