# fpn_corrector

fpn_corrector is the fixed-pattern noise corrector of one sensor port of a high-speed camera
processor. It takes 8 pixels of 16 bits a cycle and returns each one as
clamp((raw - black - dark x scale) x gain), with per-pixel dark and gain values from compressed maps
that the fabric streams in line by line, a black level tracked per column over the optical-black rows,
and a dark scale that follows exposure and temperature once a frame. It is one flat block on ASAP7 in
an L-shaped outline with ten SRAM macros, built to long-life grade (a 6% aged late derate on top of
5% OCV), and one layout signs off at two speed grades, 1.0 and 1.1 GHz. This commit holds release
4.1's design with three faults at the map port and the resets corrected in the RTL, on a new layout
with 57,773 synthesized standard cells, 75,180 placed cells and the ten SRAMs in the same 245.376 x
200.880 um box. It signs off in both grades but has not been through a release run. Release 4.1
(commit 81d4554) is the last release, and it keeps those faults.

![Placed cells by unit, spare gate clusters, SRAMs, notch and pin groups](doc/fpn_corrector_layout.png)

The picture is this commit's layout (final.def da2540df...), drawn by `make picture`, with the placed
cells coloured by unit and the spare gate clusters in orange. runs/fpn_corrector_map_frames_routed.png
shows its routed wires.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's guide is
[doc/integration.rst](doc/integration.rst). Each release's changes, figures and open items are in
[doc/release_notes.rst](doc/release_notes.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The figures come from the whole runs of both grades with --record at 5d7a75f
([runs/map_frames.rst](runs/map_frames.rst)), which gave **SIGNOFF PASS** at 1.0 GHz and at 1.1 GHz
(30 passed each, faults 5 of 5 and 4 of 4) on final.def da2540df..., with every own check of both
grades passing. They were not run at the release bars. Slacks and power through the SRAMs rest on
their typical-only views and are estimates.

| target (source) | 1.0 GHz | 1.1 GHz |
|---|---|---|
| setup at SS, func: slack >= 0 (specification), +20 ps (release bar) | +120.5 ps | +29.5 ps |
| setup at SS, shift: the same | +282.9 ps | +191.9 ps |
| hold at FF: slack >= 0 (specification), +12 ps (release bar); at SS | +12.4 ps; +24.0 ps | +12.4 ps; +24.0 ps |
| data slew at SS: 80 ps (specification), 66.7 ps (release bar) | 64.5 ps | 64.5 ps |
| clock tree pin slew at every corner: 50 ps (specification) | 44.1 ps at SS | 44.1 ps at SS |
| SLVT share of cells: at most 32% (specification) | 12.7% | 12.7% |
| each clock's wire above its leaf buffers on M6 and M7: at least 90% (specification) | core_clk 99.4%, fabric_clk 98.7%, reg_clk 98.5% | the same layout |
| power at TT on the workload: at most 90.56 mW at 1.0 GHz (release bar) | 87.93 mW | 96.33 mW |
| static IR drop, VDD / VSS: at most 2% (specification) | 1.09% / 1.04% | 1.19% / 1.14% |
| throughput and latency: 8 pixels a cycle, fixed, at most 12 cycles (specification) | 8, 10 cycles | 8, 10 cycles |
| die area: at most 49,291.14 um2 (specification's limits) | 49,291.1 um2 (245.376 x 200.880 um) | the same layout |
| coverage: 90% of lines and branches (sign-off) | 99.79% / 98.99% | 99.79% / 98.99% |
| mutants: 85% of 30 and 70% of 20 in control (sign-off) | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| DRC and LVS (sign-off) | 0 violations beyond the stock markers, LVS clean | the same layout |

## Closed and open

Closed since release 4.1 ([runs/map_frames.rst](runs/map_frames.rst), review rows R6-1 to R6-12 in
[doc/design_review.rst](doc/design_review.rst)):

- Every map block carries the number of its frame, so a late, extra or dropped frame-marked block
  costs only its own line. Release 4.1 moved every later frame onto the maps of the frame before it.
- A block that frame control takes at the edge at which a fabric reset asserts keeps its place in the
  ring, and the source's resent copy of a block held over a reset is skipped.
- map_tready and reg_ack come from flops of their own clock and change only at its rising edges.
- Each fault has bench cases in the existing runs of both grades that fail on release 4.1's RTL, and a
  monitor judges every change of map_tready and reg_ack.
- Two one-line faults that passed every run now fail new runs of both grades: the fill keeping a
  waiting beat over a fill reset (held_beat_reset) and the tracker writing a word whose odd beat never
  came (tracker_pairs). The runs are an extra bench of the sign-off configurations, since design.json
  holds the twelve runs that sign-off allows and the cases of its runs are locked. The function checks
  of both grades at 37f4375 left the coverage and mutant figures above unchanged ([Mutant survivors of the
  bench](runs/mutant_survivors.rst), Two one-line faults after release 4.1).

Open (review rows in [doc/design_review.rst](doc/design_review.rst)):

- The frame numbers added about 56 um2 of cells to the locked outline, so the spare mix was halved
  (495 gates in 11 clusters, 53.1 um2) to keep the placement start in its window (52.37% with the
  spares, 52.22% without). A later metal-only change has half the spare gates of release 4.1 (R6-13).
- A reset released within four core_clk cycles of a frame-start beat, or a missing or extra frame
  mark, shifts the frames until the next fabric reset, with no status bit (R6-7, R6-8). Frame
  numbers wrap for a source more than 128 frames behind (R6-4).
- Branch coverage is 98.99% against release 3.0's 99.00%. Mutants 21, 27 and 31 of 30 and 90, 99
  and 104 of 20 in control survive within the thresholds at 1.0 GHz, with 20 in place of 31 at 1.1 GHz;
  they are the survivors of release 4.1 under new numbers ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The extra bench counts for coverage and mutants but not at a release run, so a release run judges
  neither of the two faults above. No planted fault keeps them caught, and the new runs have not run
  on the netlists.
- Maps beyond the encoder's bound of 8 escapes can underrun where release 3.0 corrected (R5-1), and
  the decoder has no spare read latency (R5-5).
- Hold at FF keeps 0.4 ps over its bar. The tree stage still puts slew buffers on long scan hops
  (R5-7). The long-run step keeps its 7% gap and passes over four long runs with close pins (R5-10),
  and about a dozen long runs from logic gates lie outside the placement rule (R5-17). These were
  judged on release 4.1's layout and not again on this one. No fault is caught by the grade's
  missing_resets run alone (R5-13).

## Building and checking

The project needs the installed `signoff` command, which is the project's sign-off, the team's
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts.

Quick start, from a clean checkout (`build/` may be a link to a larger disk; a build fills about
1.6 GB, and about 8.8 GB after `make signoff`, of which the copies of the project for the planted
faults take 2.6 GB in release 4.1's release run):

    make gds THREADS=8                          # synthesis and layout, 4 to 7 minutes on 8 threads
    make check-floorplan check-spares picture   # floorplan and scan targets, spare list, pictures
    make signoff THREADS=8                      # both grades' whole sign-off runs and own checks

Each grade's run prints its verdict line ahead of its own checks, and only SIGNOFF PASS there is a
sign-off. `make signoff` took 48 minutes on 8 threads when the quick start was run as written at
release 4.0's record commit, and 80 minutes at 81d4554 ([runs/quick_start_4_1.rst](runs/quick_start_4_1.rst)). `make ci` is the test command, and
`.ci/run` installs what it needs and calls it.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, decoder unit test, flow through the clock tree, early sign-off of both grades, self-tests |
| `make gds` | synthesis, layout and the merged GDS in `build/layout` |
| `make signoff THREADS=8` | the whole sign-off run of each grade, each followed by all own checks |
| `make own-checks GRADE=1100` | the own checks on one grade's run (1000 or 1100) |
| `make release THREADS=8` | layout, sign-off of both grades at the release bars, own checks, hand-off set |
| `make handoff` | the hand-off views of both grades in `build/handoff` |
| `make compare-handoff OLD_HANDOFF=folder` | what changed against another hand-off set |
| `make decoder-unit` | the map decoder unit test; `make decoder-unit-broken` checks that broken RTL fails it |
| `make unit-area UNIT=fpn_lane_slice UNIT_REV=commit` | one RTL unit at a commit, synthesized alone |
| `make area-report AREA_REPORT=file` | cells and area by unit, and the layout's added cells by class |
| `make path-classes STAGE=5_cts` | worst setup slack of each path class at a stage |
| `make check-spares` | the spare gate list and its checks |
| `make regmap` | the register map view and the test cases of both grades |
| `make worst-paths GRADE=1100` | the worst setup paths at SS and hold paths at FF and SS of one grade's whole run |
| `make worst-paths-grades` | the same for both grades' runs side by side, each grade's slack beside the shared paths |
| `make slew-gap` | each stage's slew estimate against sign-off's extraction, and the worst long M6 and M7 runs |
| `make clock-tree-report` | buffers, gates, sinks, wire and levels of each clock tree |
| `make power-breakdown` | power by cell class, unit and clock gate |
| `make picture` | the layout pictures from the final DEF |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |

`build/` is the build folder, and each stage is redone when the content of its inputs changes.

## Older releases

Each release is rebuilt from its commit with an empty build folder:

    git checkout 81d4554 && make release THREADS=8   # release 4.1, the last release
    git checkout f626391 && make release THREADS=8   # release 4.0
    git checkout 27b2c01 && make release THREADS=8   # release 3.0

Releases up to 3.0 name an older die-area limit, so by the command's help (`signoff help
project`) their rebuild ends in SIGNOFF FAIL on the lock check alone against the current locked set.
Such rebuilds were not run, and each release's own verdict stands in its run record. This layout is
a new run of the flow and needs no ECO. The metal-only ECOs of revision 02 (release 1.2) and
revision 03 (release 2.1) left the tree at a013c2e, and their scripts and patches run at their release
commits, fda3b93 and ed8d13d.

## Folders

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, four-state check, SRAM simulation models |
| model/ | bit-exact reference model, map encoder, test case generator |
| tests/ | test vectors, planted faults, mutant patches, self-tests |
| constraints/ | SDC by mode for each grade |
| flow/ | layout stages in OpenROAD Tcl, kit tightening, GDS merge |
| scripts/ | own checks, reports, pictures, hand-off scripts |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configurations and the locked limits |
| runs/ | the run table, the run records and runs/signoff.csv (recorded at 8 threads) |
| doc/ | specification, interface, integration notes, release notes, review, register map view |
