Floorplan: pins on the inner edges of the L
============================================

The first floorplan runs were made on a stand-in netlist (the real ports, the ten SRAMs and about 65,000
cells of random logic between flop stages), because the RTL was not written yet. They decided the shape of
the outline and the notch blockage.

Outline
-------

At 52% over the L, the plan's box of about 205 by 205 um gives a north-west quarter of 102.6 um each way.
Four bank columns take 66.9 um of that width, which leaves three strips of 11.9 um for the fill, the slot
logic and frame control. A strip must hold rows of at least 14 um plus two halos of 1.08 um, or its rows
get no taps. So the height is set by the banks instead: two banks (84 um) and a band of 28 rows below them
give a half height of 91.8 um, and the width follows from the area. The stand-in gave a die of 267.0 by
183.6 um with strips of 20.7 um.

What failed
-----------

All 134 pins on the two inner edges were flagged by the pin placer::

    [WARNING PPL-0217] Pin pix_in_data[120] is on or too near to another net's fixed metal or a routing blockage on layer M5.

The routing blockages over the notch started exactly at the inner edges, where the pins end, so every pin
there broke its spacing to the blockage.

Fix
---

The blockages now start two M4 pitches (0.096 um) beyond the inner edges. A wire with its spacing does not
fit in that gap, and the floorplan check holds every wire and strap out of the notch.

=========================  ======  ======  ======
blockage offset (pitches)  0       1       2
=========================  ======  ======  ======
pins flagged (PPL-0217)    134     134     0
=========================  ======  ======  ======

Not checked
-----------

Whether the router respects the 0.096 um gap is seen only after detailed routing. The stand-in's timing
was not looked at.
