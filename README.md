# fpn_corrector

fpn_corrector is the fixed-pattern noise corrector of one sensor port of a high-speed camera
processor. It takes 8 pixels of 16 bits a cycle and returns each one as
clamp((raw - black - dark x scale) x gain), with per-pixel dark and gain values from compressed maps
that the fabric streams in line by line, a black level tracked per column over the optical-black rows,
and a dark scale that follows exposure and temperature once a frame. It is one flat block on ASAP7 in
an L-shaped outline with ten SRAM macros, built to long-life grade (a 6% aged late derate on top of
5% OCV), and one layout signs off at two speed grades, 1.0 and 1.1 GHz. Release 4.1 (commit
81d4554), the released design, is a layout revision of release 4.0 from the same RTL, with 57,215
synthesized standard cells, 73,462 placed cells and the ten SRAMs in a 245.376 x 200.880 um box.

![Placed cells by unit, spare gate clusters, SRAMs, notch and pin groups](doc/fpn_corrector_layout.png)

The picture is release 4.1's layout (final.def 13442775...), drawn by `make picture`, with the placed
cells coloured by unit and the spare gate clusters in orange. runs/fpn_corrector_4_1_routed.png shows
its routed wires.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the chip team's guide is
[doc/integration.rst](doc/integration.rst). Each release's changes, figures and open items are in
[doc/release_notes.rst](doc/release_notes.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The figures come from the release run ([runs/release_4_1.rst](runs/release_4_1.rst)): `make release
THREADS=8` from a fresh clone of 81d4554 built final.def 13442775... and gave **SIGNOFF PASS** at the
release bars at 1.0 GHz and at 1.1 GHz (31 passed each, faults 5 of 5 and 4 of 4), with every own
check of both grades passing. Slacks and power through the SRAMs rest on their typical-only views and
are estimates.

| target (source) | 1.0 GHz | 1.1 GHz |
|---|---|---|
| setup at SS, func: slack >= 0 (specification), +20 ps (release bar) | +128.0 ps | +37.0 ps |
| setup at SS, shift: the same | +284.9 ps | +193.9 ps |
| hold at FF: slack >= 0 (specification), +12 ps (release bar); at SS | +13.5 ps; +30.6 ps | +13.5 ps; +30.6 ps |
| data slew at SS: 80 ps (specification), 66.7 ps (release bar) | 64.4 ps | 64.4 ps |
| clock tree pin slew at every corner: 50 ps (specification) | 43.4 ps at SS | 43.4 ps at SS |
| SLVT share of cells: at most 32% (specification) | 13.4% | 13.4% |
| each clock's wire above its leaf buffers on M6 and M7: at least 90% (specification) | core_clk 99.3%, fabric_clk 98.3%, reg_clk 99.3% | the same layout |
| power at TT on the workload: at most 90.56 mW at 1.0 GHz (release bar) | 88.23 mW | 96.66 mW |
| static IR drop, VDD / VSS: at most 2% (specification) | 1.09% / 1.04% | 1.19% / 1.14% |
| throughput and latency: 8 pixels a cycle, fixed, at most 12 cycles (specification) | 8, 10 cycles | 8, 10 cycles |
| die area: at most 49,291.14 um2 (specification's limits) | 49,291.1 um2 (245.376 x 200.880 um) | the same layout |
| coverage: 90% of lines and branches (sign-off) | 99.78% / 98.96% | 99.78% / 98.96% |
| mutants: 85% of 30 and 70% of 20 in control (sign-off) | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| DRC and LVS (sign-off) | 0 violations beyond the stock markers, LVS clean | the same layout |

## Closed and open

Closed in release 4.1:

- Every clock trunk is held to M6 and M7 through detailed routing, and the own check judges each
  clock alone ([runs/clock_layers_4_1.rst](runs/clock_layers_4_1.rst), R5-14).
- Long nets from logic gates get a buffer beside their driver, and the ECO's long-run step
  strengthens any driver. The worst long run reads 57.6 ps at sign-off against 62.2 ps
  ([runs/long_runs_4_1.rst](runs/long_runs_4_1.rst), R5-10).
- Two planted faults of the 1.1 GHz grade change only the pixels after a fabric reset's cut point
  (R5-13), the worst paths of releases 4.0 and 4.1 are on record
  ([runs/worst_paths.rst](runs/worst_paths.rst)), and the quick start below was run as written at
  release 4.0's record commit and at 81d4554 ([runs/quick_start_4_1.rst](runs/quick_start_4_1.rst)).
- The hand-off set of both grades and its comparison with release 4.0's, with the same LEF
  ([runs/handoff_4_1.rst](runs/handoff_4_1.rst)).

Open (review rows in [doc/design_review.rst](doc/design_review.rst)):

- Branch coverage is 98.96% against release 3.0's 99.00%. Mutants 20, 26 and 29 of 30 and 90, 99
  and 103 of 20 in control survive the locked bench within the thresholds (99 proven equivalent),
  and the decoder unit test catches 20 and 29 ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- Maps beyond the encoder's bound of 8 escapes can underrun where release 3.0 corrected (R5-1), and
  the decoder has no spare read latency (R5-5).
- Hold at FF keeps 1.5 ps over its bar. The tree stage still puts slew buffers on long scan hops,
  and a trial that held them short was not kept (R5-7). The long-run step keeps its 7% gap and
  passes over four long runs with close pins (R5-10), and about a dozen long runs from logic gates
  lie outside the placement rule (R5-17). No fault is caught by the grade's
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

    git checkout 81d4554 && make release THREADS=8   # release 4.1, the released design
    git checkout f626391 && make release THREADS=8   # release 4.0
    git checkout 27b2c01 && make release THREADS=8   # release 3.0

Releases up to 3.0 name an older die-area limit, so by the command's help (`signoff help
project`) their rebuild ends in SIGNOFF FAIL on the lock check alone against the current locked set.
Such rebuilds were not run, and each release's own verdict stands in its run record.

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
