Release 2.0 outline and spare gates
===================================

Release 2.0 sizes the L again for 52% starting utilization and adds eleven
clusters of spare gates (doc/plan.rst, Release 2.0). Three layouts were made
and signed off in the main build folder at 8 threads. The first, with a band
of 78 rows below the bank columns, passed every check that ran, and a review
of it and of the plan's section then changed the outline, the spare flops and
the cluster placement. The second, with 76 rows, passed sign-off, but one of
its clusters lay across an SRAM. The third moves such a cluster to the side
of the SRAM, and it is the one that release 2.0 builds.

First layout, 78 rows (8885dfe)
-------------------------------

The box was 245.376 x 210.600 um (core 36,806.0 um2), and the spare flops were
plain DFFHQNx1 flops with D and CLK tied, kept off the scan swap by name.
Each cluster was put on one point, the centroid of its unit's cells
(macros included), and legalization spread it. Placement, routing and the ECO
round ran without a fault: 0 router violations, and the flow's own estimate
after the ECO round was +27.8 ps setup at SS and +15.0 ps hold at FF.
``signoff run --only structure,equiv,lvs,design`` passed with the spares, and
a whole run reached +32.4 ps setup at SS and +13.1 ps hold at FF with every
check up to gatesim passing. It was stopped before drc, mutants and record,
because the layout had been replaced by then.

The review of the plan's section (doc/design_review.rst, R2-1 to R2-13)
found what this layout left open:

* The window of 51.8 to 52.4% held only with the spare gates counted.
  scripts/utilization.py gave 51.99% with them and 51.72% without, so the
  target rested on 0.27 points of cells that have no function.
* A spare flop of the plain kind, once an ECO used it, would be a flop
  outside every scan chain, so the block would lose full scan.
* Clusters placed at the centroid of a whole lane-slice pair landed where
  the decoders pulled them: the cluster of slices 6 and 7 sat inside slice
  5's column, 130 um and more from their pixel outputs. The map store's and
  the trackers' centroids included their SRAMs.

Second and third layouts, 76 rows (96decdf, faa5366)
----------------------------------------------------

The band is 76 rows (box 245.376 x 209.520 um, core 36,611.9 um2), which gives
52.28% with the spare gates and 51.99% without them. The spare flops are
SDFHx1 scan flops with D, CLK, SE and SI tied low, and scan stitching skips
them because they are dont_touch. Each cluster has two TIEHI cells as well.
The lane-pair clusters go to the centroid of their two lanes' datapath cells,
macros are left out of every centroid, and each cluster is laid out in rows
8.64 um wide before legalization. scripts/check_floorplan.py now holds both
utilization figures to the window and fails a plain flop that is no
synchronizer.

In the second layout the cluster of lanes 6 and 7 had its centroid on
tracker bank 1, since those lanes' cells stand on both sides of it, and
legalization split the cluster across the SRAM (12.1 um from its centre).
The third layout moves a cluster whose rows would cover an SRAM's halo to the
nearer side of it. Nothing else changed, and the cluster now lies east of the
SRAM within 4.7 um of its centre.

Each whole run with ``--record`` gave SIGNOFF PASS (30 checks passed; frozen,
antenna, levels and record not applicable), and runs/signoff.csv holds the
third's figures:

============================  ============  ============  ============  ============
Figure                        Release 1.2   First         Second        Third
============================  ============  ============  ============  ============
die area (um2)                53,266.2      51,676.2      51,411.2      51,411.2
utilization, start (%)        50.2          51.99         52.28         52.28
utilization, routed (%)       57.1          59.0          59.42         59.35
setup at SS, func (ps)        +41.2         +32.4         +50.5         +38.7
setup at SS, shift (ps)       +197.2        +198.9        +153.1        +205.0
hold at FF (ps)               +12.7         +13.1         +13.2         +13.5
power at TT (mW)              89.08         not reached   88.94         88.65
cell area, routed (um2)       13,093        13,292        13,160        13,134
============================  ============  ============  ============  ============

In the second and third layouts the worst setup paths are the low half of
the gain product in slice 5's lane, at +50.5 and +38.7 ps:
moving one cluster by 10 um was enough to shift it by 12 ps, so that path's
slack follows placement by about that much. pix_in_valid into the slice
clock gates is no longer among the five worst. The worst shift path in the
second layout was core_rst_n into frame control's frame counter through the
test-mode reset bypass, bounded by the reset ports' 1 ns maximum delay. The
worst hold paths at FF are a pixel input and hops from the trackers into the
lanes, at +13.5 to +13.7 ps in the third. Every spare cluster lies within 5.6
um of its centre (scripts/spare_list.py), and the spares draw no measurable
power (0.000 mW in the breakdown by unit).
