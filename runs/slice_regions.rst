Lane slices held to columns
===========================

Each lane slice (its lane, both decoders, both FIFOs and its clock gate, 5,967 cells) was held to a
column above its own pixel outputs, to see whether compact slices shorten the wires and save repair
buffers. The current placement splits several slices across the block. The decoders of slice 2 sit in
the channel between the bank columns and those of slice 6 beside bank 6, and lane 7 stands west of
tracker bank 1, away from its outputs at the east end.

Each column ran from the south edge of the core up to the notch line less the core margin (2.16 to
106.38 um). Its sides lay halfway between the output pins of neighbouring lanes, or on the core edge
for lanes 0 and 7. The full-height strip over each tracker bank and its halo was left out of every
column, so that the tracker logic could stay beside its SRAM. Between neighbouring columns a channel
of 0, 4 or 8 um was kept free. The placement script computed the boxes from the pin and macro
positions and made one region and one group for each slice ahead of global placement. In the first
run, without channels, the columns also took the rows above the tracker banks.

The two region types tried behave alike with the flow's placer. INCLUSIVE and SUGGESTED gave the same
global placement to the last digit (HPWL 367,443.40 um), and both keep every cell outside the groups
out of the columns. Repair adds part of its buffers to the group of the slice they serve (7,086 of
13,726 slew buffers at placement and 863 of 2,515 hold buffers after the tree, with 4 um channels),
and those stay in the column. The rest, the port buffers, the scan enable tree and the clock tree
join no group, so legalization moves those that land in a column out to the nearest channel.

How the runs were made
----------------------

Every run starts from the synthesized netlist and the scan-swapped floorplan of 14b16bf, on 4 threads
and placement seed 1. The current flow is ``make place`` and ``make cts`` in ``build/layout``,
followed by the global-route part of the route stage (route, slew and hold repair, legalization,
second route) from a scratch copy that reports overflow instead of stopping on it. Each region
variant ran the same scripts with the region code added, in ``build/slice_regions/NAME``, where its
logs, placed DEF and picture are kept. The variant "global only" removed the regions right after
global placement, so repair, legalization and the later stages ran without them.

Slack is the timer's estimate, setup at SS and hold at FF. At placement the wire length comes from a
trial global route of the placed database with the route stage's layer adjustments, which is not
kept.

Results
-------

At placement:

=============================  ==========  ==========  ==========  ==========  ============
Figure                         current     columns,    4 um        8 um        4 um,
                               flow        no channel  channels    channels    global only
=============================  ==========  ==========  ==========  ==========  ============
global placement HPWL (um)     293,456     367,443     344,125     350,439     344,125
HPWL after placement (um)      391,948     670,366     446,263     474,856     442,168
global-route wire (um)         564,539     922,739     610,819     652,007     617,274
route overflow (tracks)        0           930         0           0           0
slew repair buffers            13,231      13,920      13,726      13,841      12,448
setup WNS (ps)                 +50.5       +5.9        +42.8       +45.5       +37.2
=============================  ==========  ==========  ==========  ==========  ============

After the global route and its repair:

=============================  ==========  ==========  ==========  ============
Figure                         current     4 um        8 um        4 um,
                               flow        channels    channels    global only
=============================  ==========  ==========  ==========  ============
wire length (um)               575,544     676,792     661,228     614,014
slew repair buffers            13,253      14,782      13,919      9,672
hold buffers                   5,855       3,166       4,367       3,485
setup repair cells             0           7           0           10,573
all repair cells               19,108      17,955      18,286      23,730
setup WNS (ps)                 +20.0       +10.2       +26.5       +25.1
hold WNS at FF (ps)            +6.4        +2.6        +5.8        +7.6
overflow                       0           0           0           0
standard-cell area (um2)       13,487      14,109      14,172      13,361
=============================  ==========  ==========  ==========  ============

The global route of the current flow ends with::

    [INFO GRT-0018] Total wirelength: 575544 um

and that of the 8 um channels with::

    [INFO GRT-0018] Total wirelength: 661228 um

With 4 um channels setup missed by 29.3 ps after the clock tree stage (the current flow had +16.2 ps),
and read +10.2 ps only after the slew repair on the global routes. With the regions removed after
global placement, the setup repair at placement and after the tree put in 9,273 inverters and 1,300
buffers of its own, which are the 10,573 cells in the table.

Why the wires grow
------------------

The columns make each slice compact, but the rest of the design pays for it. The HPWL of the global
placements was split by the units that each net joins. These totals count instance centres, so they
lie above the placer's own figures.

==================================  ============  ============
Nets                                current flow  8 um channels
==================================  ============  ============
inside one slice (um)               153,443       130,268
inside the map store (um)           48,889        69,940
inside the two trackers (um)        45,786        67,741
between a slice and another unit    25,825        54,004
all other nets                      37,368        43,121
all nets                            311,311       365,074
==================================  ============  ============

The nets inside a slice get 15% shorter. The store, the trackers and the control logic (a quarter of
the cells) lose every row of the south half except the channels and the strips over the tracker
banks. The tracker logic spreads thin along the channels, part of the store moves south into the
strip over tracker bank 1, and the nets between the slices and the other units double. The decoders
read a 64-bit word from their bank in the north-west quarter, which is likely why the placer had
pulled some of them north in the first place.

Without channels the regions left the other units only the north-west quarter (6,701 um2 free for
2,787 um2 of cells), the trackers ended far from their banks, and legalization moved cells up to
223.5 um. The inclusive regions in *Floorplan: height of the outline* (section Tried and dropped)
failed the same way, and there global placement stopped at once.

Hold buffers
------------

Every region variant needed fewer hold buffers (25 to 46% fewer). Each hold buffer chain of the tree
stage was followed to the pins it feeds. In the current flow they feed 609 pins in the lanes, 751 in
the decoders, 759 at the tracker banks and 295 at the map banks. With 4 um channels the same counts
are 124, 506, 218 and 904. The reason the lanes and the tracker banks need fewer was not found. The
saving is paid for with slew buffers and wire, and with fixed columns all repair cells together fell
by only 4 to 6%.

Decision
--------

No variant shortened the wires. At the global route they are 7 to 18% longer than in the current
flow, slew repair needs up to 1,529 more buffers (or, with the regions removed after global
placement, 24% more repair cells in all), and the standard-cell area grows with both fixed-column
variants. The flow stays as it is.

Also tried
----------

Holding only the lanes to the columns, with the decoders and FIFOs free, left those (3,936 cells a
slice) the north-west quarter and the channels. Placement ended with an HPWL of 554,486 um and a setup
WNS of -1,026 ps, so it was not taken further.

Not run
-------

Detailed routing, the ECO stage, the sign-off checks and the equivalence check were not run on any
variant. Each variant was placed once, with seed 1. The type EXCLUSIVE and channels wider than 8 um
were not tried. The hold chains were traced only in the tree-stage layouts of the current flow and
of the 4 um channels. The pictures in ``build/slice_regions/NAME/4_place.png`` (800 pixels wide,
about 330 kB each) were drawn by ``scripts/layout_picture.py`` from each placed DEF and are not
committed.
