Setup repair behind the tree and the data slew, release 4.0
============================================================

Release 4.0's first full pass (layout at 6208f2f, final.def 1a9d1b31...) signed off at both grades,
but the setup repair behind the clock tree had resized 51,165 cells and inserted 8,367 buffers,
where release 3.0's inserted 6, and the data slew at SS was 68.9 ps against the release bar of
66.7 ps. This record traces both to their causes and gives the fixes, which landed in 9395f12,
ccd66ce and 4c65b7a, with the scan order by clock leaf (run record Scan order by clock leaf) in the
same layout.

Setup repair behind the tree
----------------------------

The tree stage of the first pass found three ends under the repair's target, all in lane 7's dark
product and all from one register, on the placement's wire estimate at 909 ps. The repair's steps,
from its log (excerpt in tools/logs/setup_repair_4_0.txt):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Step
     - Buffers removed
     - Cells resized
     - Buffers inserted
     - WNS (ps)
     - Failing ends
   * - start
     - 0
     - 0
     - 0
     - -20.4
     - 3
   * - first sizing of all cells
     - 0
     - 14,583
     - 0
     - -33.0
     - 209
   * - first buffering
     - 1,676
     - 28,841
     - 5,652
     - -33.4
     - 184
   * - end
     - 2,980
     - 51,165
     - 8,367
     - +19.2
     - 0

Of the 51,165 resized cells, 8,701 went up, 7,956 down and 34,508 to another Vt.

The worst path runs from u_frame_ctrl.cfg_scale[8] through the scale's fan-out buffers into lane
7's carry chain to dark_high_s4[19]. Placement timed it at +81.3 ps with ideal clocks. Behind the
tree, before any repair, it read -20.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part of the path
     - placement
     - behind the tree
   * - launch clock (ungated tree, 8 buffers, late derate)
     - 0 (ideal)
     - 266.8 ps
   * - data path, clock to D
     - 768.9 ps
     - 825.3 ps
   * - of which two slew buffers added behind the tree (BUFx2 and BUFx3, RVT)
     - none
     - +51.6 ps
   * - capture clock (slice 7's clock gate, early derate), less CRPR
     - 0 (ideal)
     - 207.7 - 30 + 8.6 ps
   * - library setup time
     - 28.9 ps
     - 23.6 ps
   * - slack
     - +81.3 ps
     - -20.4 ps

Two causes met on this path. First, placement's setup repair sizes cells up to the library's slew
limit and not to the margin under it (slew_margin_placed, 18%), and it runs after placement's slew
repair. It left nets between the two, such as the carry outputs of FAx1 cells at 65.8 ps against a
margin limit of 65.6 ps. The tree stage's slew repair then buffered 47 of them with RVT buffers,
blind to their slack, and two sat on this path. Second, the tree adds about 50 ps to a path from the
ungated trunk into a gated lane. The launch flop is clocked 59 ps after the capture flop, and the
clocks share only the root buffer, so the late and early derates of the flow's SDC (the aged 1.11 and
the early 0.95) are spent on almost the whole clock path. The repair's target and grade were right:
the flow repairs at the 1.1 GHz grade's 909 ps with the same derates as sign-off.

The number of cells came from the repair's order. Once any end fails before detailed routing, its
first step sizes every cell together for slack and area, as its log says. That step downsized 7,956 cells and swapped
34,508 to another Vt, broke 209 ends that had met, and the buffering steps then mended those with
8,367 buffers and removed 2,980. The share of SLVT cells was 15.1% at the end, against 13.8% at
placement.

The fixes:

* Placement repairs slew once more after its setup repair, and setup once more after that
  (flow/place.tcl), so the slew buffers land where placement's repair can still see them.
* The setup repair behind the tree, and in the ECO round, keeps to the cells of the failing paths.
  That is the router's own option (tools/layout_hooks.tcl, setup_repair_options).

Placement's second slew repair found 13 nets and buffered each with a BUFx2 (RVT), and two of them
again sit on the traced path, behind the same two carry outputs. Placement then timed the path at
+27.6 ps, its worst end, and its setup repair had nothing to mend. So the slow buffers are still
there, but the path no longer falls on the first all-cell sizing. On the same placement the tree
stage found 4 ends, worst -27.2 ps on the same path, and mended them by resizing 27 cells with no
setup buffer. On the final layout (scan order included) it found 6 ends, worst -32.1 ps on the same
path, and resized 36 cells with no setup buffer. The same call inserted 52 hold buffers at SRAM
inputs on its way, as it inserted 62 on the first pass (tools/logs/setup_repair_4_0.txt). Every cell
of the traced path is SLVT in the final layout, and sign-off gives it +54.6 ps at 1.1 GHz. The tree's
own 50 ps stay, since the tree builder bounds skew and not the derated spread, and a placement margin
for all paths would size many more cells than the few that the tree makes fail. The tree stage's
slew repair still buffered 153 nets (57 on the first pass), 117 of its 206 buffers on scan hops that
the scan order made longer where a chain passes from one leaf to the next.

Data slew
---------

The worst data slews of the first pass at SS, with the ECO round's own extraction beside sign-off's
(slew_gap dumps of final.def 1a9d1b31... against sign-off's SS.spef):

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 28 7 17

   * - Load pin
     - sign-off (ps)
     - flow (ps)
     - driver
     - fan-out
     - wire
   * - slice[1].u_slice.raw_s0[8]/D
     - 68.8
     - 63.1
     - load_slew80959, BUFx2 LVT (placement's slew repair)
     - 1
     - 42.4 um, 41.3 on M7
   * - slice[3] and [4] u_lane._3611_/A
     - 63.9
     - 64.5, 64.3
     - _3610_/SN, FAx1
     - 1
     - 0.8 um
   * - slice[1].u_slice.raw_s0[4]/D
     - 63.2
     - 61.4
     - load_slew80955, BUFx2 RVT (placement's slew repair)
     - 1
     - 41.4 um, 33.1 on M7
   * - slice[5] u_lane._3227_/A
     - 62.7
     - 63.2
     - _3226_/SN, FAx1
     - 1
     - 0.4 um
   * - slice[6] u_lane._3494_/A
     - 62.6
     - 62.9
     - _3486_/CON, FAx1
     - 1
     - 0.8 um
   * - u_tracker0._4082_/A
     - 62.2
     - 63.1
     - _4081_/SN, FAx1
     - 1
     - 0.3 um
   * - slice[2] u_lane._3750_/A
     - 61.3
     - 63.1
     - _3736_/CON, FAx1
     - 1
     - 6.3 um
   * - load_slew86317/A
     - 61.1
     - 61.1
     - hold105586, HB3 (the ECO's hold repair)
     - 1
     - 0.3 um
   * - u_store._1336_/A
     - 61.0
     - 62.3
     - hold106263, HB2 (the ECO's hold repair)
     - 2
     - 5.3 um
   * - load_slew91652/A
     - 60.8
     - 62.0
     - slice[3] _3614_/CON, FAx1
     - 1
     - 2.9 um

Three kinds of net lead. The kit's only full adder, FAx1, gives 61 to 64 ps at its sum and carry
outputs into a short wire, and there sign-off reads no more than the flow. Hold cells are weak by
design and read the same in both. The long runs on M7 from a small buffer are the ones that sign-off
reads higher: 5.7 ps on raw_s0[8], so the ECO's margin (17%, 66.4 ps on its own extraction) let a
net at 63.1 ps through to 68.8 ps. On the same 43 um M7 run of a later layout, sign-off's extraction
gives 6.58 fF of wire where ours gives 6.15 fF (7% more), and neither the coupling reach
(-cc_model 12), the context depth (5), exact pricing nor a process corner changed ours.

Three attempts at the margin, each on the same routed layout with the scan order, judged by
`signoff run --only slack,electrical` at 1.1 GHz:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO slew margin on its own extraction
     - setup at SS
     - hold at FF
     - data slew
   * - 17% (66.4 ps)
     - +37.7 ps
     - +12.9 ps
     - 65.5 ps
   * - 21% (63.2 ps), then setup repair
     - +34.3 ps
     - +12.9 ps
     - 65.5 ps
   * - 27% (58.4 ps), without setup repair after it
     - -25.8 ps
     - +12.9 ps
     - 62.3 ps
   * - 17%, wires cut at 35 um in placement's slew repair
     - +7.9 ps
     - +13.0 ps
     - 64.3 ps

At 27% the ECO put 130 buffers on nets over 58.4 ps, many on critical paths. At 21% the worst
net, a pixel input's port buffer (BUFx2, which no repair sizes) driving 43 um of M7 at 61.3 ps in our
extraction and 65.4 ps in sign-off's, stayed under the margin. A wire length limit of 35 um added
about 1,400 buffers at placement and cost setup.

The fix sizes up the drivers of long upper-layer runs in the ECO round, as a step of its own after
the last slew repair (flow/eco.tcl, Long runs on M6 and M7). A net with at least 20 um on M6 and M7
whose buffer driver reads a slew that, 7% higher, would come within 2 ps of the release bar, gets
the next buffer size, and its nets are routed again. On the final layout it sized one driver::

    Long run net80586: 37.0 um on M6 and M7, 61.2 ps, BUFx2_ASAP7_75t_R to BUFx4f_ASAP7_75t_R

The ECO's slew margin stays at 17%, and a setup repair of the failing paths now follows its last
slew repair.

Before and after
----------------

The first pass against the final layout, which has the scan order by clock leaf as well, so most of
the fall in hold cells is the scan order's (run record Scan order by clock leaf). Cell classes come
from ``make area-report`` on each final.def, the rest from the whole runs with ``--record`` of both
grades (runs/signoff.csv).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - first pass (6208f2f, final.def 1a9d1b31...)
     - release 4.0 (4c65b7a, final.def c6ebfe81...)
   * - setup repair behind the tree: resized, inserted, removed
     - 51,165, 8,367, 2,980
     - 36, 0, 0
   * - slew and design repair buffers in final.def
     - 9,466 (889.3 um2)
     - 10,985 (1,169.4 um2)
   * - setup repair buffers in final.def
     - 7,664 (430.9 um2)
     - none
   * - hold cells in final.def
     - 5,096 (322.1 um2)
     - 2,319 (158.3 um2)
   * - placed cells without filler and taps
     - 82,157
     - 73,468
   * - placed standard-cell area
     - 12,144.8 um2
     - 11,895.8 um2
   * - SLVT share of the cells
     - 15.1%
     - 14.2%
   * - data slew at SS
     - 68.9 ps
     - 64.1 ps
   * - setup at SS, func, 1.0 and 1.1 GHz
     - +130.8 and +39.8 ps
     - +128.7 and +37.7 ps
   * - hold at FF
     - +13.2 ps
     - +12.9 ps
   * - power at TT on the workload, 1.0 and 1.1 GHz
     - 88.17 and 96.60 mW
     - 88.13 and 96.55 mW

The SLVT share stays above release 3.0's 9.1%. Placement's setup repair swaps lane cells to SLVT to
close 909 ps (13.8% at placement, against 11.3% in release 3.0), and the repair behind the tree no
longer sizes every cell for area, which in release 3.0 took the share from 11.3% down to 9.1%. It
is well under the specification's 32%, and leakage is 1.48 mW of the 88.13 mW.

Not checked
-----------

The trials were judged by sign-off's slack and electrical checks at 1.1 GHz alone, not by whole
runs. The flow's extraction was not made to agree with sign-off's on long upper-layer runs, and the
7% was measured on one net; the long-run step assumes it for every run of 20 um or more on M6 and
M7. No trial tried a stronger cell for every port buffer.
