Clock trunks on M6 and M7, release 4.1
======================================

The specification asks for at least 90% of the clock wire above the leaf buffers on M6 and M7.
Release 4.0's final layout (final.def c6ebfe81...) met that over all three clocks together
(96.9%), which is all that the own check judged, but fabric_clk had 84.3% and reg_clk 88.0% when
each was taken alone. This record gives where the off-layer wire lay, why the router put it
there, and the fix, which landed in 25ab9dd and c0a5a21. The check now judges every clock alone
as well as the pool (f93887d).

Where the wire lay
------------------

We listed the routed segments of every trunk net of the two clocks in release 4.0's final.def
(the nets that scripts/clock_layers.py counts). The off-layer wire is of three kinds:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - Net and wire off M6 and M7
     - Where it lies
   * - fabric_clk
     - clknet_0_fabric_clk, 16.9 um of M5
     - One vertical run at x = 4.76 um, from y = 157.1 to 173.9 um, joining the root buffer and
       two of the three level-2 buffers. All three stand in one gcell column at the west edge,
       beside the map stream pins. The global route's guide for the run is M7 in that column.
   * - fabric_clk
     - clknet_3_0__f_fabric_clk and clknet_3_1__f_fabric_clk, 2.2 and 0.8 um of M2 and M3
     - A level-3 buffer and the leaf buffers next to it, within one or two gcells
   * - reg_clk
     - clknet_0_reg_clk, 11.3 um of M5 and 6.6 um of M4
     - Hops of 1 to 5 um between neighbouring leaf buffers of the register block (x = 28 to
       43 um, y = 90 to 98 um), where the guides give M6 and M7
   * - reg_clk
     - clknet_1_0__f_reg_clk and clknet_1_1__f_reg_clk, 0.9 and 1.2 um of M2 and M3
     - Two level-1 buffers beside their leaf buffers at the west edge
   * - every clock
     - 0.02 to 0.45 um of M2 to M4 at each buffer pin
     - The way from the pin on M1 up to the trunk, with its via landings

The guides were right: the global route gave each of these runs M6 or M7. The detailed router
took a lower layer wherever a net's pins stand close together, since the run on M4 or M5 saves
the vias up to M7 and back at both ends. ``set_routing_layers -clock M6-M7`` bounds only the
global route. Nets within one or two gcells get no global route at all, so nothing kept them up.
core_clk has the same kind of wire, 150 um of its 5,983 um (2.5%), but its long trunks carry the
share.

Fix
---

The route stage now holds every net that carries the tree stage's clock_trunk rule to M6 and M7
in the detailed route too, and the ECO round does the same before it routes again
(keep_net_layers in flow/settings.tcl, with the layout tool's own command in the hooks file).
Only the way into each pin leaves the two layers. The tree is the same: the tree stage of the
trial gave the same 5_cts.def as release 4.0 (b80239a5...).

The own check (make check-clock-layers, scripts/clock_layers.py) prints a verdict for each clock
and fails when any clock alone, or the pool, is under 90%. On release 4.0's final.def it now
fails on fabric_clk and reg_clk, where it passed before. Its self-test adds a layout whose pooled
share is 96.3% while reg_clk alone has none of its wire on M6 and M7. The old check passed that
layout, and the new one fails it.

Results
-------

Each clock's wire above its leaf buffers, by scripts/clock_layers.py. The first trial changed
only the routing, on release 4.0's placement and tree (final.def 0fb2e900...). The release 4.1
candidate adds the long-net drivers of the run record Long upper-layer runs, release 4.1 (layout
at 7c3d609, final.def 13442775...).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Release 4.0
     - Routing fix alone
     - Release 4.1 candidate
   * - core_clk
     - 97.5% of 5,983 um
     - 99.4% of 6,010 um
     - 99.3% of 6,069 um
   * - fabric_clk
     - 84.3% of 152 um
     - 98.1% of 153 um
     - 98.3% of 149 um
   * - reg_clk
     - 88.0% of 172 um
     - 99.2% of 174 um
     - 99.3% of 186 um
   * - all clocks
     - 96.9% of 6,307 um
     - 99.3% of 6,337 um
     - 99.3% of 6,404 um

On the candidate, fabric_clk keeps 2.5 um and reg_clk 1.3 um off M6 and M7, all of it pin access.
The layer hold cost no timing in the flow. The routing-only trial's ECO round ended at +26.5 ps
setup at SS and +15.0 ps hold at FF, against +26.8 and +15.0 ps for release 4.0 on the same tree.

Not checked
-----------

The routing-only trial was judged by the flow's own timing alone. Sign-off judged the candidate
(``signoff run --only slack,electrical`` at 1.1 GHz: +37.0 ps setup at SS, +13.5 ps hold at FF,
data slew 64.4 ps). Release 4.1's release run is the record of the final figures
(runs/release_4_1.rst).
