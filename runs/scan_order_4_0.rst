Scan order by clock leaf
========================

The scan chains are stitched by location after global placement, before the clock tree exists.
Each chain takes a vertical stripe of its domain's flops and walks it in a serpentine, so a hop
often joins two flops that the tree later puts on different leaf nets. In release 4.0's layout
(final.def 1a9d1b31...) only 5,228 of the 14,426 hops join two flops of one leaf. A hop from QN
to SI has the clock-to-Q delay and a short wire and nothing else, so wherever the capture flop's
leaf is clocked later than the launch flop's, the hop misses the hold margin at FF and takes delay
cells. At the tree stage 2,447 of the 3,348 HB cells drive SI pins alone, and 3,942 of 5,058 in the
final layout.

Method
------

flow/scan_order.tcl runs in the tree stage after the tree, the SRAM clock hookup and the trunk
rule, and before the timing repair behind the tree (scan_order_by_leaf in flow/settings.tcl). It
walks each chain back from scan_out through buffers and inverters to scan_in, takes the chain's
domain from the clock port behind its flops, and gathers each domain's flops. They are grouped by
the net on their CLK pin, which is the gate's output net for flops behind a clock gate. Leaves are
visited in a serpentine over their centroids in bands of scan_band_height (10.8 um), and inside a
leaf each next flop is the nearest one left. The domain's list is then cut into its own chains
again with lengths at most one apart (13 core chains of 1,009 or 1,010, two fabric chains of 524,
one reg chain of 265, the same lengths and ports as before). Each chain is joined from the net of
its scan_in port buffer to the input of its scan_out port buffer, every SI goes straight onto the
QN net before it, and the buffers that drove only the old hops and port paths are removed with
their nets. Spare flops and synchronizers were never on the chains and stay off them.

The step stops when a chain does not run from its own scan_in to its own scan_out, when the chains
hold fewer flops than the layout has scan flops, when a domain has another number of chains than
scan_chains_by_clock, when a chain does not hold exactly its planned flops after the restitching,
or when a net of the old order is left without loads behind a flop or a port. tests/scan_order_test.tcl
passes the ordered layout and catches two SI pins swapped behind the restitching and a layout with
ten scan flops off the chains. check-floorplan now reads the chains from 5_cts.def, and its self-test
cuts an SI pin there (caught). The scan-order lines of the tree stage's log::

    Scan order: core_clk   13129 flops on 1093 leaf nets in 13 chains
    Scan order: fabric_clk  1048 flops on   90 leaf nets in 2 chains
    Scan order: reg_clk      265 flops on   13 leaf nets in 1 chains
    Scan order: removed 669 buffers that drove the old order alone
    Scan order: 13236 of 14426 hops within a leaf (5228 before), hop length 26711.4 um (50408.0 um before)

The area report counts the removal line, and on the trial layout its stage logs and final.def agree
on 673 removed cells (669 by the scan order and 4 tie cells).

Runs
----

Both layouts start from release 4.0's 4_place.odb and use the same kit copies and synthesis. With
the setting off, make cts THREADS=4 rebuilt that layout's 5_cts.def byte for byte (51 s). The trial
is make cts (41 s), then make route eco finish (56 s), at edc03cd. The figures come from
scripts/scan_hops.py on 5_cts.def and final.def, from the stage logs, and from
scripts/slew_gap.tcl on 7_eco.odb with the ECO round's own extraction for the slews at SS. Hop
lengths are from cell centre to cell centre. An HB cell drives SI alone when every load behind it,
through buffers and further HB cells, is an SI pin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Stitched order (release 4.0)
     - Ordered by leaf (edc03cd)
   * - hops within a leaf, of 14,426
     - 5,228 (36.2%)
     - 13,236 (91.8%)
   * - scan hop length
     - 51,059 um
     - 26,325 um
   * - tree stage: hold buffers inserted (RSZ-0032)
     - 3,426
     - 1,425
   * - tree stage: HB cells, area
     - 3,348, 218.83 um2
     - 1,372, 100.38 um2
   * - tree stage: HB cells on SI alone, area
     - 2,447, 146.92 um2
     - 426, 25.51 um2
   * - tree stage: slew repair buffers (RSZ-0038)
     - 57
     - 217
   * - tree stage: setup repair buffers inserted, removed
     - 8,367, 2,980
     - 9, 0
   * - tree stage: setup WNS after repair
     - +25.34 ps
     - +23.29 ps
   * - tree stage: worst hold
     - +11.99 ps
     - +12.02 ps
   * - route stage: hold buffers
     - 414
     - 164
   * - route stage: wire length, router violations
     - 376,138 um, 0
     - 357,974 um, 0
   * - ECO round: hold buffers
     - 1,256
     - 432
   * - ECO round: setup at SS (core_clk)
     - +37.02 ps
     - +11.29 ps
   * - ECO round: worst hold at FF
     - +15.03 ps
     - +15.05 ps
   * - ECO round: worst data slew at SS, pins over 60 ps
     - 64.5 ps, 39
     - 64.7 ps, 275
   * - final: hold repair cells, area
     - 5,096, 322.07 um2
     - 2,021, 139.11 um2
   * - final: HB cells on SI alone
     - 3,942
     - 786
   * - final: standard-cell area without the SRAMs
     - 12,145.0 um2
     - 11,716.1 um2

The hold repair behind the tree, before and after::

    [INFO RSZ-0046] Found 4123 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3361 hold buffers.

    [INFO RSZ-0046] Found 2124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1372 hold buffers.

Setup
-----

The setup loss is not on the scan paths. No SI pin is among the worst setup ends of any group
after the ECO round, and the worst core_clk path is a lane multiplier stage
(slice[7].u_slice.u_lane.part0_s7[21]). It comes from the course of repair_timing -setup behind the
tree. With the stitched order the repair started at -20.4 ps, buffered (8,367 buffers in, 2,980
out) and the layout gained setup slack on the global routes. With the new order it started at
-29.2 ps, its buffering step was taken back, it only sized cells, and every later stage ended with
less slack than with the stitched order. Of the 8.8 ps more on the first path, about 5 ps sit at its
launch register u_frame_ctrl.cfg_scale[8], whose QN net grew from 4.1 to 6.7 fF with a 20 um hop to
cfg_scale[15] on the same spread leaf, and 3.5 ps at a carry buffer that slew repair sized
differently.

To tell the order from the repair's course, the leaf band was changed in a working copy of the
step and the stages were run from the tree to the ECO round for each band, on the same inputs:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Order
     - Hops within a leaf
     - Hold buffers, tree
     - Hold buffers, ECO
     - Setup buffers, tree
     - Setup at SS after ECO
   * - stitched (release 4.0)
     - 5,228
     - 3,426
     - 1,256
     - 8,367
     - +37.02 ps
   * - leaf bands of 10.8 um (kept in the step)
     - 13,236
     - 1,425
     - 432
     - 9
     - +11.29 ps
   * - leaf bands of 5.4 um
     - 13,234
     - 1,383
     - 429
     - 8,572
     - +36.44 ps
   * - leaf bands of 8.1 um
     - 13,236
     - 1,390
     - 396
     - 7
     - +24.52 ps
   * - leaf bands of 16.2 um
     - 13,235
     - 1,425
     - 402
     - 0
     - +2.72 ps
   * - leaf bands of 21.6 um
     - 13,235
     - 1,393
     - 389
     - 9,718
     - +31.95 ps
   * - leaves cut into 10.8 um squares
     - 12,232
     - 1,784
     - 587
     - 8
     - +22.78 ps

The hold saving holds in every order, about three fifths at the tree stage and two thirds in the
ECO round. Setup follows the repair's course alone. The two orders whose repair buffered ended
0.6 and 5.1 ps short of the stitched order, and the four that only sized lost 12 to 34 ps. The last row
cuts a spread leaf into pieces where it lies, which took the hops over 10 um from 260 to 138 in a
trial on the DEF, but its repair still only sized, and it cost 359 more hold buffers at the tree
stage, so it was dropped. Picking the band of 5.4 um would only pick the repair's lucky course.

Not checked
-----------

No sign-off run judged the trial layout, so sign-off's slack, slew, power, DRC and LVS and the
1.0 GHz grade are unchecked, and the stage figures above are the layout tool's own. The equivalence
of the reordered netlist with the RTL was not proved. The scan order does not change the function
with scan_en at 0, but that rests on the checks above and not on a proof. The shift-mode constraints
were not timed on the new chain heads and tails. The scan shift simulation passed on the netlist
of the trial's tree stage and on its final.v (16 chains, chain 0 and chain 15 inverting as before),
and check-floorplan passed on the trial. Because check-floorplan now reads 5_cts.def, CI builds the
tree stage as well. That CI run was not made.

Trial verdict
-------------

The trial above was not kept then. Hold cells fell by three fifths and their area by 57%, hop wire
by nearly half and routed wire by 4.8%, but setup at SS after the ECO round fell from +37.0 to
+11.3 ps and 275 data pins ended over 60 ps against 39, so the step was switched off
(scan_order_by_leaf 0). The comparison was to be made again once the setup repair behind the tree
kept its course on the new chains, since the saving does not depend on that course.

With the setup repair kept to failing paths
-------------------------------------------

The setup repair behind the tree and in the ECO round now changes only the cells of failing paths,
and placement repairs slew once more after its setup repair (run record Setup repair behind the
tree and the data slew, release 4.0). Both orders were built again from the same placement with
that flow, and each layout was judged by ``signoff run --only slack,electrical`` at 1.1 GHz:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Stitched order
     - Ordered by leaf
   * - hops within a leaf, of 14,426
     - 5,223 (36.2%)
     - 13,235 (91.7%)
   * - scan hop length
     - 50,750 um
     - 26,306 um
   * - tree stage: setup repair
     - 4 ends, 27 cells resized, no setup buffer
     - 6 ends, 36 cells resized, no setup buffer
   * - hold repair cells in final.def, area
     - 5,726, 363.5 um2
     - 2,319, 158.3 um2
   * - hold cells driving SI alone, area
     - 4,464, 267.9 um2
     - 1,021, 60.4 um2
   * - placed cells without filler and taps, area with the SRAMs
     - 77,386, 20,404.6 um2
     - 73,468, 20,151.5 um2
   * - sign-off setup at SS, 1.1 GHz
     - +37.3 ps
     - +37.7 ps
   * - sign-off hold at FF
     - +13.6 ps
     - +12.9 ps
   * - sign-off data slew at SS
     - 64.2 ps
     - 65.5 ps (64.1 ps with the ECO's long-run step)

The stitched column is a scratch layout of the fixed flow. The leaf column is the same flow with
the order on, and its long-run step gives final.def c6ebfe81..., the layout that both grades' whole
runs judge.

Verdict
-------

Kept (scan_order_by_leaf 1). Hold cells and their area fall by three fifths, setup keeps its slack,
and hold at FF stays above the release bar of 12 ps with 0.9 ps to spare, 0.7 ps less than the
stitched order. Chain ports, clocks and lengths are unchanged, so only the order of flops inside
each chain changes for the chip's test patterns. The equivalence and shift-mode timing of the new
chains are judged by sign-off's whole runs, and the own scan shift simulation traces every chain in
final.v.
