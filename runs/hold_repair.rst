Hold repair with the kit's delay cells
======================================

Release 1.0 (f506159) carries 7,522 hold buffers, all BUFx2 and BUFx4 in RVT, with 606 um2 of
cell area. In the sign-off power table of the release run they take 0.64 mW at TT on the workload.
About 4,600 of them sit on scan hops, where a flop's QN is wired to the SI pin of its neighbour on
the chain. The kit's hold cells HB1xp67 to HB4xp67 were barred with every other xp cell by the
``dont_use`` pattern. Hold repair may now use them, and the flow was changed in four ways:

- ``hold_cells`` frees the RVT delay cells around each hold repair and bars them again after it, so
  slew repair and sizing never pick them.
- ``hold_setup_margin`` (100 ps) keeps hold cells off paths with less setup slack than that, so they
  go past a fork onto the register branches.
- The layout tool's hold repair is limited to the ends under the margin by the hook file in
  ``tools/`` (*Team tools*, section *Layout hooks*). Without it the repair also pads ends that
  already meet the margin.
- Hold is repaired to 12 ps behind the tree and on the global routes (it was 5 ps), and to 15 ps in
  the ECO round (it was 12 ps).

The layout now takes 5,488 hold cells and 351 um2. Sign-off reads a worst FF hold of 12.5 ps and
a worst SS setup of 40.1 ps, against 13.3 and 23.6 ps for release 1.0.

The delay cells
---------------

``scripts/liberty_cells.py`` reads the kit's Liberty files as the flow reads them (build/kit). The
table gives the RVT cells. The hop load is 10 ps in and 0.6 fF out, about one SI pin behind a short
wire, and the other load is 20 ps in and 1.44 fF out. Delay is the mean of rise and fall.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Input cap TT (fF)
     - Leakage TT / SS (pW)
     - Delay FF, hop load (ps)
     - Delay FF, 1.44 fF (ps)
     - Delay SS, 1.44 fF (ps)
   * - HB1xp67
     - 0.0583
     - 0.32
     - 51 / 707
     - 14.5
     - 20.8
     - 39.5
   * - HB2xp67
     - 0.0729
     - 0.48
     - 42 / 562
     - 22.2
     - 29.7
     - 57.6
   * - HB3xp67
     - 0.0875
     - 0.60
     - 40 / 528
     - 31.0
     - 38.8
     - 77.8
   * - HB4xp67
     - 0.1021
     - 0.72
     - 40 / 514
     - 40.6
     - 48.7
     - 99.9
   * - BUFx2
     - 0.0729
     - 0.53
     - 136 / 1,886
     - 13.4
     - 17.6
     - 31.4
   * - BUFx4
     - 0.1021
     - 0.54
     - 239 / 3,300
     - 17.9
     - 22.0
     - 39.0

The input transition limit of every HB cell is 80 ps in the SS copy, as for every other data pin,
and the kit's 320 ps at TT and FF. Their outputs are weak: an HB1 reaches 80 ps of output slew at
SS at about 3.5 fF. HB1 gives about the delay of a BUFx2 at a hop, in 80% of the area, with 60% of
the input capacitance and under 40% of the leakage. HB2 and HB4 give 1.7 and 2.3 times the delay of
the buffer of the same area (BUFx2 and BUFx4). They cost a little more at SS for each ps they give at
FF (HB1 1.9 times, BUFx2 1.8 times), which only matters on paths with little setup slack. The LVT
and SLVT variants are faster and leak 7 to 100 times more, so only RVT is freed.

Each HB cell is in the LEF of L, R and SL as a CORE cell on the same site as the buffers, with its
pins on M1, and in each of the three GDS files that the GDS merge reads, with the same layers as
BUFx2. The kit netlist has a subcircuit for each. The flow's KLayout deck (4 threads) was run on
a test layout with HB1 to HB4 and BUFx2 of each Vt, each alone and all abutted in one row. Its only
markers were ACTIVE.LUP.1, which asks for a substrate tap within 30 um and covers HB cells and
buffers alike, since the test layout has no tap cell. The deck found a planted 10 nm M1 wire in the
same layout (M1.W.1). On a whole layout, sign-off DRC and LVS passed with 4,427 HB and BUFx2
hold cells placed (see below).

Tree stage both ways
--------------------

The tree stage ran from the release build's 4_place.odb with the release scripts, then with the
delay cells freed (L, R and SL, of which repair took only RVT), then also with a setup margin of
60 ps in hold repair. Figures are from one timing session on each stage database with placement
estimates (``report_checks`` at ss and ff).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Buffers only
     - Delay cells freed
     - Freed, 60 ps setup margin
   * - hold cells
     - 3,814
     - 2,918
     - 2,921
   * - mix
     - 2,980 BUFx2, 834 BUFx4
     - 1,818 HB1, 532 HB2, 421 HB3, 114 HB4, 33 BUFx2
     - 1,822 HB1, 531 HB2, 420 HB3, 114 HB4, 34 BUFx2
   * - hold-cell area
     - 302.4 um2
     - 195.7 um2
     - 195.8 um2
   * - standard-cell area
     - 14,099 um2
     - 13,995 um2
     - 13,995 um2
   * - worst hold FF / SS
     - +5.1 / +18.6 ps
     - +5.4 / +18.6 ps
     - +5.4 / +18.6 ps
   * - worst setup SS
     - +31.9 ps
     - +29.6 ps (the path below)
     - +31.9 ps
   * - pix_in_valid to the slice 0 clock gate, SS
     - +39.4 ps
     - +29.6 ps
     - +74.5 ps

Scan hops take the largest share in both (1,700 delay cells on 1,680 hops, against 1,851 buffers
on the same hops). Chains into SRAM pins and into logic took 1,731 buffers before and 1,041 delay
cells after. The delay cells went more often onto a net ahead of the logic (988 into logic and 53
at SRAM pins, against 611 and 1,113). Hold repair also resized 24 slew-repair buffers to HB1 and
HB2. The electrical report of the stage was the same in both runs.

Why the count first went up
---------------------------

Carried through route and ECO with the release margins (5, 5 and 12 ps), the delay cells gave 7,971
hold cells, more than the 7,522 buffers, though in 491 um2 instead of 606 um2. Two things added
cells after the tree:

1. At a hop, HB1 gives little more delay than a BUFx2. Each stage that found a hop under its margin
   added one more HB1, so about 1,100 hops ended with two HB1 and 190 with three.
2. The layout tool's hold repair also pads ends that already meet the margin. From the same routed
   database, the ECO round took 2,697 cells to 14.0 ps at FF, and 373 cells to 12.0 ps when limited
   to the ends under the margin (``tools/logs/hold_repair.txt``).

With the repair limited, a 12 ps margin behind the tree puts the bulk of the cells where they can
still be placed freely and sized from HB1 to HB4 in one step. With 13 ps in the ECO round, a 5 ps
margin behind the tree left the ECO round 2,037 cells to add on the routed layout, and 12 ps left
it 369 (4,521 against 4,427 cells in all).

Repaired ends now sit at the margin itself, so the difference between the project's extraction and
sign-off's shows. With 13 ps in the ECO round the project's own report gave +13.0 ps at FF and
sign-off gave +11.0 ps. Timed with sign-off's SPEF, the same layout read 0.3 ps worse at the median
and up to 2.9 ps worse on single ends. The two worst were scan hops between slices whose clocks come
through different clock gates. The route behind the ECO round also takes a little off (the final
flow's ECO round ended at +15.05 ps and its extraction read +14.31 ps). 15 ps in the ECO round gives
+12.5 ps in sign-off.

With margins of 12 and 13 ps and the limited repair, the buffers alone took 5,346 cells and
427 um2 to +11.7 ps at FF on the project's own extraction, where the delay cells took 4,427 cells
and 289 um2 to +13.0 ps. So the delay cells are worth about 900 cells and 140 um2 on their own.

Pixel valid into the slice clock gates
--------------------------------------

pix_in_valid reaches the registers that sample it and the OR4 in front of each slice's clock
gate through a shared buffer tree. Hold repair starts at the first driver behind the port and puts
its delay there when the setup slack allows it, and the layout tool judges that slack over all the
driver's loads. In release 1.0 the stem of slices 0 and 1 carries a buffer from the tree stage,
which the route stage sized up to BUFx4, and a BUFx2 from the route stage. That made it the worst
setup path of the block (+23.6 ps in sign-off).

``repair_timing -setup_margin`` in the hold repair keeps every stage from taking setup slack below
the margin. The repair then goes on along the path and puts the cells past the fork. In the final
layout the stem has none, and the registers of slice 0 get a BUFx2 for 7 loads while those of
slice 1 get an HB1. The ends that a setup margin makes impossible to repair are taken by a second
hold repair without it, which runs only if the worst hold is still under the margin. In one run
with buffers only, the scan hop from u_frame_ctrl.cfg_scale[5] stayed at +4.0 ps because that QN
also starts a path with 53.5 ps of setup slack. A second pass mended 10 such ends with 13 cells in
another run.

.. list-table::
   :header-rows: 1

   * - Setup margin in hold repair
     - none
     - 30 ps
     - 60 ps
     - 100 ps
   * - tree stage: hold cells, slice 0 gate path
     - 2,918, +29.6 ps
     - 2,918, +39.2 ps
     - 2,921, +74.5 ps
     - 2,925, +74.5 ps
   * - whole flow, ECO extraction: hold cells, slice 0 gate path
     - 4,428, +58.3 ps (ECO round at 13 ps)
     - not run
     - 5,465, +62.5 ps
     - 5,488, +103.6 ps

At 60 ps the ECO round still put an HB1 on the stem, because the path kept more than 60 ps after
it. 100 ps keeps the stem clear for 23 more cells. The worst of the eight gate paths from the port
is now slice 5 at +86.8 ps on the project's own extraction (no hold cell on it). In sign-off the
path is no longer among the five worst of core_clk, the fifth of which has +51.7 ps.

Scan hops
---------

16,235 scan flops make 12,888 hops straight from QN to SI. The other 3,347 SI pins are driven
through a buffer. Before hold repair, at the tree stage on placement estimates, 2,449 hops were under
12 ps at FF, 1,255 under 5 ps and 644 under 0 ps. After the ECO round, release 1.0 has 4,578
buffers on 3,294 hops, and the final layout 3,971 cells on 3,461 hops.

Chain order cannot give each hop its delay:

- Along a chain, the clock skew of the hops adds up to the skew between its first and last flop.
  Over all 12,888 hops it sums to 88 ps, so for every hop that gains from skew another loses.
- The hop's own wire is 1 to 8 um and adds almost no delay. Slack without skew even falls with
  length (SDFHx2 to SDFHx2 in RVT, +29.2 ps under 2 um and +22.4 ps at 4 to 8 um), because the
  slower slew at SI asks for more hold time.
- What sets a hop's slack is the launching flop. SDFHx4 and LVT flops have a fast QN. SDFHx4 into
  SDFHx1 has a mean of 9 ps without skew, against 27 ps for SDFHx2 into SDFHx2.

As a test, every run of direct hops was restitched in a skip order (even positions forward, odd ones
back) on the tree-stage database before hold repair. The hops' pin-to-pin length grew from 48.1 to
52.2 mm, and hops under 12 ps fell from 2,449 to 2,271. That saves about 180 cells for 4 mm of
wire, so the order stays. One delay cell per hop is the cheaper fix. An HB1 covers the median
shortfall of a hop (7 ps), and HB2 and HB3 cover the rest in one cell.

Whole flow
----------

Each column ran the tree, route and ECO stages from the release build's 4_place.odb. The figures
are from the ECO stage's own extraction, after its incremental route. The final flow is at 1fc6d3b
(build folder /var/cache/wt_build/hold/layout), and its final.def is the same file as that of the
run that sign-off judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 flow
     - Delay cells only, release margins
     - Final flow
   * - hold cells added at tree / route / ECO
     - 3,814 / 1,499 / 2,209
     - 2,918 / 2,350 / 2,703
     - 3,723 / 328 / 1,437
   * - hold cells in all
     - 7,522
     - 7,971
     - 5,488
   * - mix
     - 5,549 BUFx2, 1,973 BUFx4
     - 6,859 HB1, 532 HB2, 421 HB3, 114 HB4, 45 BUFx2
     - 4,131 HB1, 672 HB2, 485 HB3, 128 HB4, 72 BUFx2
   * - hold-cell area
     - 605.9 um2
     - 490.5 um2
     - 350.6 um2
   * - standard-cell area
     - 14,395 um2
     - 14,282 um2
     - 14,148 um2
   * - worst hold FF
     - +13.55 ps
     - +13.96 ps
     - +14.31 ps
   * - worst hold SS
     - +29.83 ps
     - +29.82 ps
     - +30.31 ps
   * - worst setup SS
     - +27.64 ps
     - +29.21 ps
     - +29.94 ps
   * - pix_in_valid to the slice 0 clock gate, SS
     - +30.6 ps
     - +30.9 ps
     - +103.6 ps
   * - wire length
     - 470,739 um
     - 468,686 um
     - 466,394 um
   * - router violations after the ECO round
     - 0
     - 0
     - 0
   * - sign-off worst hold FF / setup SS
     - +13.3 / +23.6 ps (release run)
     - not run
     - +12.5 / +40.1 ps

The hold repair's last rows in the final flow (tree, route and ECO stage), and sign-off's figures
for its layout::

    final |      35 |    3723 |            0 |    +1.1% |  12.003 |   0.000 | slice\[3\].u_slice.u_lane.raw_s2\[9\]$_DFF_P_/SI
    final |      41 |     328 |            0 |    +0.1% |  12.002 |   0.000 | slice\[3\].u_slice.raw_s0\[14\]$_DFFE_PP_/D
    final |      36 |    1437 |            0 |    +0.4% |  15.047 |   0.000 | slice\[1\].u_slice.u_dark_decoder.val_data\[9\]$_DFFE_PP_/SI
    PASS  electrical   13 of 13 items passed, 599 s
    PASS  slack        42 of 42 items passed, 601 s
    figures: period_ns=1 setup_slack_ns=0.040099 hold_slack_ns=0.012541

The worst setup path at SS is the same in all three, the low half of the gain product in slice 5
(product_low_s7[24]), and moves by a few ps with the routes. The ECO round of the final flow
changed 1,473 cells and routed 2,937 nets again, against 2,554 and 5,035 before.

Power was estimated at TT with the project's own extraction and one activity on every input (0.1,
propagated) in functional mode, which gives far more switching than the workload. The hold cells
took 5.08 mW in the release flow and 1.78 mW in the final flow, and the block 195 against 192 mW.
Their leakage at TT fell from 0.65 to 0.14 uW. Sign-off's power on the workload was not run, so the
0.64 mW of release 1.0 has no measured successor yet. The ratio suggests about a third of it.

Commands
--------

Every layout stage ran as the Makefile runs it (``LAYOUT_RUN`` in ``tools/tools.mk``, 4 threads),
with ``LAYOUT_DIR`` set to a folder under /var/cache/wt_build/hold that held a copy of the release
build's 4_place.odb, ``KIT_DIR`` on a copy of the release build's kit, and the flow's other
variables as the Makefile exports them. Variants were copies of ``flow/`` that differ from the
final flow only in the setting named in the tables. A whole chain of tree, route and ECO stages
took 2 to 3 minutes. The figures come from the project's own timing session on each stage database
(``report_checks``, the ECO stage's SPEF, ``report_power`` at TT for the power estimate). The other
commands::

    python3 scripts/liberty_cells.py --lib build/kit HB1xp67_ASAP7_75t HB2xp67_ASAP7_75t \
        HB3xp67_ASAP7_75t HB4xp67_ASAP7_75t BUFx2_ASAP7_75t BUFx4_ASAP7_75t
    python3 scripts/liberty_cells.py --lib build/kit --slew 10 --load 0.6 (same cells)
    klayout -b -r asap7.lydrc -rd in_gds=hb_test.gds -rd report_file=hb_test.lyrdb
    python3 flow/gds.py build/layout/final.def build/layout/final.gds
    signoff run -j 4 -D build=build signoff/fpn_corrector.toml --only slack,electrical,drc,lvs \
        --out /var/cache/wt_build/hold/signoff/hold_final
    signoff run -j 4 -D build=/var/cache/wt_build/hold/sb_sm100 signoff/fpn_corrector.toml \
        --only slack,electrical --out /var/cache/wt_build/hold/signoff/sm100

The KLayout deck was a copy of the platform's with 4 threads instead of 8. The first sign-off run
judged the layout with margins of 12 and 13 ps and a 60 ps setup margin (4,427 hold cells): slack,
electrical, drc (110 of 550 windows, as sign-off draws them) and lvs passed, with +38.1 ps setup and
+11.0 ps hold. The second judged the final layout: slack and electrical passed. A third run (slack
only) judged 15 ps in the ECO round with a 60 ps setup margin, +39.7 ps setup and +12.6 ps hold.

What was not run
----------------

- No whole sign-off run. DRC and LVS were judged on the layout with 4,427 hold cells, not on the
  final one, whose cells are of the same kinds. Power on the workload, IR drop, clocks, routing,
  gate-level simulation and equivalence were not run on any of these layouts.
- The setup margin was tried at 30, 60 and 100 ps at the tree stage, and at 0, 60 and 100 ps
  through the whole flow. Hold margins behind the tree and in the ECO round were tried at 5 and 13,
  12 and 13, 12 and 14, 12 and 15, and 14 and 15 ps. Only 12 and 13, and 12 and 15, went through
  sign-off.
- All runs are on the release netlist. The coming netlist with synthesis clock gating will have many
  more gate-enable paths. The settings name no instance and no count, but the 100 ps margin and the
  second pass should be watched there (a second pass shows as a second hold repair table in a
  stage's log).
- Without the hook file, as on another tool that takes OpenROAD's Tcl, the scripts run, and the
  hold repair pads as that tool's does. The margins were set for the limited repair.
- The skip-order chains were a test on one database and are not in the flow.
