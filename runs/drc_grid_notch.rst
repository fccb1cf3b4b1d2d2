Notch spacing and grid via stacks
=================================

The first whole sign-off run (signoff_first_pass.rst) failed in two places that the layout scripts
own: spacing markers between wires at the inner edges of the L and an obstruction, and DRC markers in
the power grid's via stacks. These runs took the same RTL through the whole flow on 4 threads into a
fresh build folder, and ran ``signoff run --only routing,drc,grid,ir`` on the result.

Markers
-------

The routing check reported 42 markers on M4 and 8 on M6, all at the inner edges::

    Metal Spacing/M4: obstruction: ... and pix_in_data[100] at 199.428 108.522 um
    Metal Spacing/M6: core_clk and obstruction: ... at 122.657 111.760 um
    bbox = (199.2850, 108.5040) - (199.5710, 108.5400) on Layer M4

The DRC run reported two rules that stock blocks never break::

    rule/M6.W.2: 199 of 'Max. vertical width of M6 : 640nm' at (121.45, 83.16), (126.85, 83.16), ...
    rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (116.05, 147.18), ...

Cause at the notch
------------------

The obstruction is the polygon floorplan's own. The floorplan script removes it from the routing
layers and puts its own blockage 0.096 um off the inner edges, but sign-off reads the layout from
the DEF, and reading a DEF with a polygon DIEAREA lays the flush obstruction over the notch again on
every layer. This was confirmed by listing the obstructions of sign-off's database: one per layer at
(122.688, 108.540), flush with both edges, beside the script's own at (122.784, 108.636).

That obstruction is as wide as the notch, and the kit's M4 to M7 spacing tables ask 0.072 um next to
metal wider than 0.025 um. The router only saw the script's blockage 0.096 um away, so it was free to
run wires along the edge. In the first example the wire of pix_in_data[100] runs on the M4 track at
y = 108.492 um under its M5 pin, 0.036 um below the edge. The pins themselves touch the flush
obstruction, but sign-off does not count those, since both shapes are fixed.

Fix at the notch
----------------

The router now sees the obstruction that sign-off reads back. After the pins are placed, it goes back
flush on every routing layer except where it would touch a pin. The flow's router does count a pin that
touches an obstruction as a short and an end-of-line fault. A first run with the flush obstruction on
all layers routed every wire clear of it but left 268 such faults on the 134 inner-edge pins, and
ended with "this layout does not close". So on the pin layer of each edge (M4 on the vertical edge, M5
on the horizontal one), the obstruction starts one wide-metal spacing (0.072 um) beyond the edge.
Strips 0.072 um deep just inside the edge, open for 0.072 um on either side of each pin, keep the
other wires as far back as the flush obstruction does. The inner-edge pins now reach 0.192 um into the
core instead of 0.084 um, so the router can land on them beyond the spacing. The floorplan check has
a new item (notch keep-out) that holds these blockages on M1 to M7 in the placed DEF.

Cause and fix in the grid
-------------------------

Where an M5 strap (0.12 um wide) crosses an M8 strap (1.6 um), the M5 to M8 stack had 20 rows of V5
and V6 cuts and 21 of V7. Its M6 pads were 1.536 um tall, over the 0.64 um limit of M6.W.2, and the
extra V7 row stood past the end of the M7 pad, where M7 encloses it by 0 nm on every side. The
connect now takes ``-max_rows 8``. At the 0.078 um cut pitch, that makes the M6 pads 0.600 um tall
and gives the V6 and V7 arrays the same eight rows, so the M7 pad encloses every V7 cut by 11 nm at
both ends.

Eight cuts per layer raised the stack's resistance from 1.4 to 3.5 ohm (11.8, 8.2 and 8.2 ohm a cut on
V5, V6 and V7), and the drop on VDD rose to 2.08%, over the 2% limit. The worst point stayed at bank 0
in the north-west corner. M5 is the costly part of the path (about 3.9 ohm/um at 0.12 um), so the M8
pitch was halved to 10.8 um. This doubles the number of stacks and halves the longest M5 run to a
stack. The grid and the drop analysis were first re-run on the routed database with sign-off's own
powers. Eight rows at a 21.6 um pitch gave 2.08%, the same as sign-off, and eight rows at 10.8 um gave
1.16%. The stacks now block 2.4 um of every 21.6 um of M6 at each M5 strap, against 3.1 um before.

Results
-------

=================================  ===============  ===================  ==================
Figure                             first sign-off   flush obstruction,   kept
                                                    8-row stacks         (strips, M8 10.8)
=================================  ===============  ===================  ==================
router violations in the flow      0                268                  0
sign-off routing markers           50               0                    0
DRC M6.W.2                         199              0                    0
DRC V7.M7.EN.1                     50               0                    0
DRC markers of stock rules         47,593           44,173               46,857
grid                               pass             pass                 pass
IR drop VDD                        1.46%            2.08% (fail)         1.16% (8.1 mV)
IR drop VSS                        1.32%            1.97%                0.99% (6.9 mV)
setup core_clk SS, route (ps)      +31.9            +36.2                +20.3
hold FF, route (ps)                +5.2             +5.9                 +5.5
=================================  ===============  ===================  ==================

The timing figures are the routing stage's own, on its extraction, with the SRAMs' typical view
only, so they are estimates. Global placement took a slightly different course in each run, and
the flow also carried the slew repair then in progress in the placement, tree and routing stages.
In the kept run the worst setup path moved to the pixel inputs of lane 6 (pix_in_data to raw_s0).
That path already had +3.6 ps after the clock tree, before any routing, while the worst path of the
flush run had +25.9 ps at that stage, so most of the difference comes from placement. It was not
isolated further.

Not checked
-----------

Only routing, drc, grid and ir were run. Timing, electrical checks, LVS and the rest of sign-off were
not run on this layout. The drc check reads 110 of the die's 550 windows, so the stacks outside those
windows were not seen by the deck. Each stack is drawn from the same via definitions, though.
