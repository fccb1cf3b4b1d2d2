1.1 GHz trial netlist
=====================

The 1.1 GHz grade (doc/plan.rst, Release 3.0) was first taken to placement
and the clock tree with revision 03's RTL as it stood, to find the paths that
the faster clock breaks before the RTL is frozen again. Each trial ran
``make cts`` in a build folder of its own with the grade's functional SDC
(core_clk at 909 ps, scan flops, clock gates, OCV, the aged derate and the
uncertainty in) at 8 threads, and ``make path-classes`` (scripts/path_classes.tcl)
gave the worst setup slack at SS in func for each class of endpoint, with the
stage's own wire estimate. Clocks are ideal at placement and propagated after
the tree. The bar for this step was placed setup within about 5% of the
period, no worse than -45 ps, before routing.

Trials
------

=========================  ===============  ===============  ===============  ===============
Figure                     A: revision 03   B: three RTL     C: B with a 95%  first full pass
                           as released      changes          synthesis aim    (86-row L)
=========================  ===============  ===============  ===============  ===============
commit of the RTL          f023c45          b9dd901          b9dd901          b9dd901
synthesized cells          62,241           64,109           64,716           64,109
of them registers          16,276           17,058           17,058           17,058
synthesis estimate at 909  missed by 45 ps  missed by 24 ps  met by 16 ps     missed by 24 ps
outline                    release 2.0 box  release 2.0 box  release 2.0 box  86-row band
utilization, with spares   52.42%           53.50%           53.62%           52.12%
utilization, without       52.13%           53.21%           53.33%           51.84%
SLVT at placement          7.0%             10.3%            8.4%             9.6%
=========================  ===============  ===============  ===============  ===============

Worst setup slack by class, in ps, at placement and after the tree (and, for
the full pass, on the flow's own extraction after the ECO round):

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Class
     - A place / tree
     - B place / tree
     - C place / tree
     - full pass place / tree / routed
   * - gain_product
     - +4.4 / +23.5
     - +39.9 / +21.6
     - +55.0 / +25.2
     - +53.8 / +50.5 / +54.4
   * - lane_other
     - +14.4 / +24.0
     - +42.6 / +27.3
     - +48.7 / +22.1
     - +50.9 / +26.6 / +37.0
   * - slice_gate
     - +219.6 / +37.6
     - +286.9 / +101.5
     - +363.2 / +153.3
     - +303.0 / +87.1 / +109.9
   * - dark_scale
     - +26.5 / +51.1
     - +86.6 / +55.3
     - +82.1 / +70.4
     - +87.8 / +80.5 / +83.3
   * - decode_loop
     - +10.0 / +35.3
     - +44.6 / +38.3
     - +46.1 / +28.3
     - +46.8 / +30.1 / +33.8
   * - tracker
     - +24.5 / +39.5
     - +52.7 / +31.3
     - +66.8 / +34.7
     - +59.6 / +34.9 / +47.0
   * - map_fill
     - +34.6 / +44.0
     - +137.6 / +104.0
     - +115.2 / +70.8
     - +144.7 / +131.7 / +132.5
   * - map_fifo
     - +65.1 / +81.0
     - +81.5 / +63.8
     - +93.8 / +81.1
     - +103.4 / +87.0 / +112.0
   * - frame_control
     - +98.1 / +78.1
     - +96.0 / +79.3
     - +111.6 / +97.6
     - +116.3 / +104.8 / +102.3

gain_product is every endpoint of the gain product's stages (product_* and,
after the change, the pair sums), lane_other the lane's other registers
(dark x scale in stage 3, the final sum in stage 8), slice_gate the enable
of each lane slice's clock gate, decode_loop every register of the map
decoders. The other classes are by unit.

Trial A: revision 03 as released
--------------------------------

Placement met the clock by +4.4 ps, on the gain product's low half
(gain_s6[3] to product_low_s7[17]), and the decode loop's worst placed path
was +10.0 ps (words_held to bit_position). The tree moved the classes apart.
pix_in_valid into the slice gates lost 182 ps, because the gate's clock pin
is at the head of its gated branch and is clocked well before the flops,
while the other classes gained a little from the repair after the tree. The
release 1.0 record of worst paths (runs/worst_paths.rst) has the same three
classes on top at 1.0 GHz (+23.6, +38.6 and +44.3 ps), and the 91 ps that
each loses at 909 ps would have left all three failing at sign-off. The
netlist alone was 0.02 points over the utilization window in release 2.0's
box.

Trial B: three RTL changes
--------------------------

* The gain product became four partial products of at most four multiplier
  bits in stage 6, pair sums in stage 7 and the rounded sum in stage 8, with
  the clamp in stage 9 and the output register in stage 10 (d82fbf3). The
  latency is 10 cycles in every bench run, against the specification's 12.
* The lane slice's stage-0 input register moved to the free clock, and the
  slice gate's enable lost pix_in_valid (14e3f5c). Its worst path is now
  from a decoder register (+101.5 ps after the tree, from +37.6).
* The dark scale selects the multiply step's addend a cycle ahead and
  registers the interpolation's table step in a LOOKUP state (b9dd901): +55.3
  ps after the tree, from +51.1, and +86.6 ps placed, from +26.5.

Each passed the locked bench, and the three together added 782 registers
and 1,868 cells. The gain product class gained
35.5 ps placed but not after the tree: its worst path is now the pair sum in
stage 7 (part2_s7 to product_high_s8[25]), a 26-bit sum that synthesis built
as a chain of full adders because its estimate gave the path slack. In
release 2.0's box the netlist sat at 53.50%, above the window.

Trial C: a 95% synthesis aim (not kept)
---------------------------------------

Synthesis aimed at 95% of the period, to make it build faster sums on the
paths that it thought met. It cost 607 cells and 0.12 points of utilization.
The placed figures gained 5 to 15 ps, and after the tree the classes came out
within a few ps of trial B (gain product +25.2 against +21.6, the final sum
+22.1 against +27.3), so the aim was dropped.

Outline and first full pass
---------------------------

Trial B's netlist did not fit release 2.0's box, so the L was sized again as
release 2.0's was, with the width, the pin groups and the clusters kept and
the band below the bank columns grown from 76 to 86 rows (52.12% and 51.84%
without the spares). At that size the cells had room, and the gain product
class, which was crowded in trial B's full box, came out at +50.5 ps after
the tree. The worst classes of the first full layout were the decode loop
(+33.8 ps routed), dark x scale from the configuration registers (+37.0 ps)
and the tracker's target from cfg_track_shift (+47.0 ps), all well above the
bar of -45 ps, so no further change was made for speed. The first full pass
then found a dead select in the dark scale change by its coverage, and the
corrected RTL, 214 cells smaller, needed 84 rows (doc/plan.rst, Release 3.0;
runs/first_pass_3_0.rst).

Not checked
-----------

The figures are the flow's estimates, not sign-off's. The trial folders were
not signed off, and trial C was not carried past the tree.
