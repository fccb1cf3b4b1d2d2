Floorplan: height of the outline
================================

The utilization fixes the area of the L, so only its proportions are free. The north-west quarter must be
at least two banks tall (84 um), and its width must leave three strips of at least 16.2 um between and
beside the bank columns. Within those bounds the design from the project's synthesis (74,006 cells,
17,043 registers) was placed three times under the functional constraints, with 28, 60 and 90 rows of
band below the banks. Every run started at 52.3 to 52.4% over the L and passed the floorplan check.

=================================  ===============  ===============  ===============
band below the banks (rows)        28               60               90
=================================  ===============  ===============  ===============
die (um)                           298.1 x 183.6    272.2 x 200.9    252.3 x 217.1
north-west strips (um)             25.9             21.6             18.3
core_clk WNS after placement (ps)  +40.8            +40.7            +39.6
TNS (ns)                           0                0                0
cells after placement              89,903           85,753           85,764
cell area after placement (um2)    14,337           13,944           13,937
HPWL after global placement (um)   318,077          318,550          320,288
tracks over 115% (routability)     0                15               0
north-west / south-west /          74 / 59 / 42%    74 / 57 / 40%    75 / 55 / 41%
south-east utilization
=================================  ===============  ===============  ===============

Slack and wire length hardly move. The taller outlines end with about 4,100 fewer cells (mostly single
inverters from timing repair) and 400 um2 less area. The band of 90 rows was taken: the L is then nearly
square, which shortens the clock trunks from the reentrant corner and the bank buses that turn it, and
the strips still have 2 um in hand over the minimum.

Tried and dropped
-----------------

Placement does not hold the lane slices to their columns. Lanes 6 and 7 sit west of tracker bank 1, and
the south-east corner beyond it stays almost empty, although their pixel outputs are there. An inclusive
region for each slice south of the notch line was tried. Global placement stopped at once::

    [ERROR GPL-0301] Utilization 151.798 % exceeds 100% in region top-level.

The regions take their rows from every other cell, so the store, fill, control and all repair buffers
were left the north-west quarter alone. Smaller regions with channels were not tried, since the present
placement meets setup with 40 ps to spare and shows no crowded tracks.

Not checked
-----------

Slack rests on the typical-only SRAM model and is an estimate. Hold, the clock tree and routing were not
part of these runs.
