Scan hops held short (release 4.1 trial)
========================================

Release 4.0 orders each scan chain by clock leaf behind the tree (run record Scan order by clock
leaf). That order took the hold repair cells of the final layout from 5,726 to 2,319, but the tree
stage's slew repair then inserted 206 buffers, and 117 of them drive nothing but SI pins. This
trial tried to hold the hops short enough that the slew repair has nothing to mend there, without
giving back the hold cells or setup.

Counting the slew buffers
-------------------------

repair_design names every buffer it inserts load_slew followed by a number, and placement's own
slew buffers are already in 4_place.def. So the tree stage's buffers are the load_slew cells of
5_cts.def that 4_place.def lacks, and on release 4.0's layout there are exactly 206 of them, the
count of its log line::

    [INFO RSZ-0034] Found 160 slew violations.
    [INFO RSZ-0039] Resized 53 instances.
    [INFO RSZ-0038] Inserted 206 buffers in 153 nets.

A buffer sits on a scan hop when every load behind it, through further buffers and hold cells, is
an SI pin. That is the rule that scripts/scan_hops.py already used for hold cells, and it gives
117. Another 38 drive only an output port, and every one of those is on a path from a chain's last
flop to its scan_out port buffer. ``scripts/scan_hops.py 5_cts.def --before 4_place.def`` now
prints both counts, with the number of hops over 10 um, the port hop length and the longest hops
(``--longest N``). Given a DEF with no components as the earlier one, it stops with
``FAIL ...: no COMPONENTS section`` and exit code 1.

Where the long hops come from
-----------------------------

On release 4.0's tree-stage layout the 117 buffers on SI pins split into 88 on hops between two
flops and 29 on the paths from the scan_in port buffers to the first flops. With the 38 on the
scan_out side, 67 of the 206 buffers are on port paths. The step walks one serpentine over the
whole domain and cuts it into chains wherever the count falls, so a chain can start or end far
from its ports, all of which are on the left edge. The chains' heads lay 57 to 257 um from their
scan_in ports, and the port hops came to 4,045 um in all.

Of the hops between flops, 236 are over 10 um, which is about where the slew repair starts to
buffer a QN pin of an SDFHx1. The longest of them::

    132.4 um chain  0 hop   10 across leaves (73.3, 2.3) to (202.8, 5.3)
    101.7 um chain 12 hop  957 across leaves (116.7, 175.9) to (17.1, 178.1)
     53.9 um chain 11 hop  506 within a leaf (9.9, 143.5) to (31.1, 110.8)
     48.1 um chain 12 hop   58 across leaves (65.4, 162.1) to (105.1, 153.8)

Of the 132 long hops across leaves, 95 join two leaves that come within 10 um of each other
somewhere, so the length comes from where the nearest-neighbour walk happened to leave the
first leaf. Of the 104 long hops within a leaf, 91 are in leaves whose flops span under 40 um
(width plus height), and they are the walk's stragglers, flops that it passed by and came back to
at the end. The other 37 across leaves join leaves that lie over 10 um apart, several of them on
either side of a column of u_store's banks, which a chain has to cross anyway.

The change
----------

Two settings of the trial's flow/scan_order.tcl (643d8f2) switch the parts of the change, and a
third weighs the clock:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Setting
     - Trial value
     - Effect
   * - scan_chain_loops
     - 1
     - The domain's leaves are cut by centroid height into one stripe per chain. Each chain runs
       out along the lower half of its stripe and back along the upper half, so it starts and ends
       beside its ports.
   * - scan_hop_limit
     - 10.0 um
     - Each chain is polished with a cost of hop length in which each um over the limit counts five
       times. The moves keep every leaf in one run: part of a leaf's run turned round, one flop
       moved inside its run, and up to eight whole runs turned round together.
   * - scan_skew_weight
     - 3.0 um/ps
     - Second run only. A hop across leaves costs this much more for each ps that the capture
       leaf is clocked after the launch leaf, by the early arrival at the leaf's first flop. Each
       leg of a loop also keeps the leaves of one parent clock net together.

First run
---------

The first run (59ace6a, loops and polish) took the tree stage's slew buffers from 206 to 126 and
those on SI pins from 117 to 65, but the final layout held 2,412 hold repair cells against 2,319.
At the tree stage 437 of the 1,193 hops across leaves carried hold cells, against 365 of 1,191
in release 4.0, while the hops within a leaf and the chain heads changed little.

The hold cells follow two properties of a hop across leaves, both read from the tree: how far up
the tree the two leaves meet, and whether the capture leaf is clocked later than the launch leaf
(early arrival at FF, as the timer gives it behind the tree). The derates of the flow's SDC apply
to the whole clock path below the net that two leaves share, so leaves that meet near the root
need hold cells far more often:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hops across leaves, by where the leaves meet and which is clocked later
     - Release 4.0
     - First run
     - Second run
   * - same parent, capture earlier
     - 5 of 257
     - 8 of 266
     - 13 of 320
   * - same parent, capture later
     - 20 of 243
     - 34 of 248
     - 26 of 268
   * - 2 to 4 levels up, capture earlier
     - 30 of 181
     - 39 of 157
     - 26 of 147
   * - 2 to 4 levels up, capture later
     - 84 of 187
     - 76 of 166
     - 57 of 141
   * - 5 or more levels up, capture earlier
     - 100 of 168
     - 123 of 175
     - 106 of 158
   * - 5 or more levels up, capture later
     - 126 of 155
     - 157 of 181
     - 142 of 159

Each entry is the hops with hold cells out of all such hops in 5_cts.def. The first run had more
hops whose leaves meet five or more levels up (356 against 323), because its chains pass every
slice twice, and a higher share with hold cells in every class. We take the latter to come from
the shorter hops, which lost wire and slew buffers that had given them delay (34 slew buffers on
hops across leaves against 52). Neither order looked at the clock, so the second run added the
skew cost and the parent grouping of scan_skew_weight.

Second run
----------

The second run (643d8f2) gave the first run's slew saving with 370 hops across leaves carrying
hold cells, close to release 4.0's 365, and 588 hops between leaves of one parent against 500. The
final layout still held 26 more hold cells than release 4.0. At the tree stage 15 hold cells sat on
the paths to the chain heads against 6, because those paths are now short. Setup at SS in sign-off
fell by 2.2 ps. Its worst path starts at slice[1].u_slice.u_dark_decoder.code_zeros[0], whose QN
pin also drives the chain. In release 4.0 that hop went 1.9 um to the next flop of the same
decoder, and in the second run it goes through an HB1 to slice[0]'s lane, 13.1 um away::

    setup/func/SS 0.035539 ns (at least 0), slice[1].u_slice.u_dark_decoder.code_zeros[0]$_DFFE_PP_/QN
        to slice[1].u_slice.u_dark_fifo.slot[2][0]$_DFFE_PP_/D

Figures
-------

All three layouts start from release 4.0's 4_place.odb with the same kit copies and synthesis.
Each trial is ``make cts route eco finish THREADS=4`` followed by ``signoff run
signoff/fpn_corrector_1100.toml --only slack,electrical -j 4`` on its final layout, each in a sign-off
folder of its own. Hop figures are from scripts/scan_hops.py, stage figures from the stage logs, and
release 4.0's sign-off figures from its whole 1.1 GHz run (run record Release 4.0 at f626391).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 4.0 (final.def c6ebfe81...)
     - First run (59ace6a)
     - Second run (643d8f2)
   * - tree stage: slew repair buffers (RSZ-0038)
     - 206 in 153 nets, 18.0 um2
     - 126 in 112 nets, 10.5 um2
     - 125 in 110 nets, 10.5 um2
   * - of them on SI pins alone, on scan_out paths alone
     - 117, 38
     - 65, 11
     - 63, 11
   * - hops within a leaf, of 14,426
     - 13,235
     - 13,233
     - 13,233
   * - scan hop length, hops over 10 um
     - 26,306 um, 236
     - 23,274 um, 149
     - 23,498 um, 150
   * - port hop length (16 chains, both ends)
     - 4,045 um
     - 1,562 um
     - 1,584 um
   * - tree stage: hold buffers (RSZ-0032, both calls)
     - 1,562
     - 1,657
     - 1,593
   * - final: hold repair cells, area
     - 2,319, 158.3 um2
     - 2,412, 164.3 um2
     - 2,345, 160.2 um2
   * - ECO round: setup at SS, hold at FF (core_clk)
     - +26.75 ps, +15.04 ps
     - +26.85 ps, +15.05 ps
     - +22.77 ps, +15.03 ps
   * - routed wire after the ECO round
     - 362,391 um
     - 356,709 um
     - 357,337 um
   * - placed standard cells, area
     - 73,458, 11,895.8 um2
     - 73,469, 11,894.9 um2
     - 73,402, 11,890.9 um2
   * - sign-off setup at SS, func and shift (1.1 GHz)
     - +37.7 ps, +197.8 ps
     - +38.5 ps, +195.4 ps
     - +35.5 ps, +197.9 ps
   * - sign-off hold at FF and SS
     - +12.9 ps, +29.8 ps
     - +13.0 ps, +29.0 ps
     - +13.3 ps, +30.2 ps
   * - sign-off data slew at SS
     - 64.1 ps
     - 64.4 ps
     - 64.2 ps
   * - layout run, sign-off run
     - (release)
     - 92 s, 334 s
     - 59 s, 301 s

Verdict
-------

Not kept. Both runs save about 80 of the tree stage's slew buffers and three fifths of the port
wire, but the first gives back 93 hold cells and the second 26 hold cells and 2.2 ps of setup
at SS, and the buffers saved are only 7.5 um2. With the settings off (scan_chain_loops 0,
scan_hop_limit 0, fc3fbcb), make cts route eco finish rebuilt release 4.0's 5_cts.def
(b80239a5...) and final.def (c6ebfe81...) byte for byte in 64 s. The trial's steps were then taken
out of flow/scan_order.tcl again, so the flow keeps release 4.0's order, and they stand at 643d8f2
for a next attempt.

The next step would be to keep a chain head's wire delay where it helps hold, and to price the QN
load that a hop adds to a late functional path, since the setup loss came from a hop on a path
that the order does not see.

Not checked
-----------

Only the slack and electrical checks of the 1.1 GHz grade judged the trials. The 1.0 GHz grade,
power, DRC, LVS, equivalence and the scan shift simulation did not run on them. check-floorplan's
chain check passed on the first run's 5_cts.def. The second run's tree-stage DEF was overwritten by
the rebuild before that check ran, so its chains were walked only by scripts/scan_hops.py and by
the step's own check. On the trial's step, tests/scan_order_test.tcl passed with the settings off and with the loops and
the polish on, and in that test, which reads no libraries, the step prints that it leaves the
clock skew out. The skew weight of 3 um/ps was chosen from dry runs of the step on the first run's
tree-stage database (148 hops across leaves clocked over 2 ps later at capture at 3 um/ps, 140 at
6 um/ps, 183 in the first run) and not from layout runs.
