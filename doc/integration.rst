==================================
fpn_corrector integration notes
==================================

fpn_corrector is a flat hard block on ASAP7 that corrects the fixed-pattern
noise of one sensor port. The camera processor holds two copies, one per
port, and each copy is placed and powered as a macro with its own views. The
block runs three asynchronous clocks (core_clk at 1.0 GHz, or 1.1 GHz in the
faster grade from release 3.0 on, fabric_clk at 800 MHz and reg_clk at 100 MHz) and is built to long-life grade, so its
timing views carry the aged derates. What the ports do is specified in
*fpn_corrector interface*, and the floorplan and budgets are derived in
*fpn_corrector plan*. These notes give what the chip needs to place, power,
time and test the block.

Corrections after release 4.1
=============================

The design after release 4.1 corrects three faults at the map port and the
resets (*fpn_corrector release notes*, Corrections after release 4.1). It is
a new layout of changed RTL in the same outline, with the same pins, SDCs
and register map, signed off in both grades but not released, and no
hand-off set of it has been built. A chip that takes it must take every
view again, as for a new layout, and generate its scan patterns again. At
the ports, the map source must send a marked block for every frame with
mapped lines after a fabric or core reset, the chip must not release those
resets in the four core_clk cycles before a frame-start beat, and
map_tready and reg_ack fall at their own clock's edges (Clocks and resets
below). The spare list has 495 gates in the same 11 clusters, half of
release 4.1's. Release 4.1 keeps the faults, and its notice below still describes
its own set.

Release 4.1 notice
==================

Release 4.1 is a layout revision of release 4.0 from the same RTL, so the
function, ports, registers, latency (10 core_clk cycles), throughput and ID
(0x4650_4E03) are release 4.0's. Release 4.1 is commit 81d4554, whose
release run built final.def 13442775... and signed it off in both grades
at the release bars (run record *Release 4.1 at 81d4554*). The LEF is the
same as release 4.0's (size, pins and obstructions), so the chip's
floorplan, pin routing and supply connections stay. The chip must take the
new views and redo what depends on them:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - What the chip redoes
   * - GDS
     - merge the new GDS and run the chip's DRC and LVS again
   * - netlist, SPEF
     - take the new netlist and SPEF files for flat timing, power and
       equivalence; 39 driver buffers were added and the trees, hold cells
       and slew buffers changed
   * - Liberty, both grades, every corner
     - time the chip again with the new models; pins and arcs are the same,
       and the port budgets moved (run record *Hand-off set of release 4.1
       against release 4.0*). Input setup constraints at SS rose by up to
       24.4 ps (reg_addr, 726.8 ps), 22.8 ps (pix_in_ob_row, 18.7 ps) and
       10.0 ps (map_tdata, 154.0 ps), input hold constraints at FF by up to
       10.2 ps (pix_in_frame_start, 104.1 ps), and the largest clock-to-output
       delay at SS by up to 17.2 ps (reg_ack, 801.3 ps). The smallest
       clock-to-output delay at FF fell by 0.7 ps at most.
   * - port timing, aged timing and clock-layer reports
     - new figures of the new layout; every port keeps positive slack at
       both grades, and each clock has its own line in the clock-layer
       report
   * - scan chains
     - the same ports, clocks and lengths, but 4,311 of the 14,426 hops
       changed with the new tree, so the test patterns must be generated
       again from release 4.1's netlist
   * - spare list
     - the same 902 gates at new places, for any later metal-only ECO
   * - SDCs, register map
     - unchanged

Each clock now has at least 98.3% of its trunk wire on M6 and M7 (core_clk
99.3%, fabric_clk 98.3%, reg_clk 99.3%), where release 4.0 had 84.3% for
fabric_clk and 88.0% for reg_clk. Power at TT on the workload is 88.23 mW
at 1.0 GHz and 96.66 mW at 1.1 GHz (release 4.0: 88.13 and 96.55 mW), and
the static IR drop is at most 1.19% per rail. Release 4.0 (f626391) stays
buildable and its notice below still describes its own set.

Release 4.0 notice
==================

Release 4.0 is an area-recovery derivative of release 3.0. It is one layout
that runs at 1.0 GHz and at the 1.1 GHz grade, with the function, ports,
registers, latency (10 core_clk cycles), throughput and ID (0x4650_4E03) of
release 3.0. The L is 12.96 um shorter, so the chip must place, route, power
and test the block again. Release 4.0 is commit f626391, whose release run
rebuilt final.def c6ebfe81... and signed it off in both grades at the
release bars, and the hand-off set of that run is the one to integrate
(run record *Release 4.0 at f626391*). The figures below are measured on
that layout against release 3.0's (final.def a7d30c49...).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 4.0 against release 3.0
   * - outline
     - box 245.376 x 200.880 um (49,291.1 um2), against 245.376 x 213.840
       um (52,471.2 um2). The north edge is 12.96 um lower and the notch's
       south edge 6.48 um lower, so the notch is 122.688 x 100.440 um
       (122.688 x 106.920 um before). The width, the south edge and the
       notch's west edge at x = 122.688 um stay.
   * - core area and utilization
     - the L's core area is 35,059.2 um2 (37,388.3 um2), and the routed
       layout's cells and SRAMs fill 58.43% of it (59.16%)
   * - signal pins
     - 387 of the 519 pins moved down, by 0.096 to 12.960 um, and none
       moved in x. Every pin keeps its edge, layer, order and shape. The
       132 pins on the south edge did not move.
   * - supply pins
     - the same 11 VDD and 11 VSS straps on M9 at the same x, each ending
       lower with the edge above it (see below)
   * - scan chains
     - 13 core_clk chains of 1,009 or 1,010 flops, 2 fabric_clk chains of
       524 and 1 reg_clk chain of 265, against 14, 1 and 1 in release 3.0.
       Chain 13 shifts on fabric_clk. The chains are ordered by clock leaf,
       so test patterns must be generated again from release 4.0's netlist
       (see below).
   * - maps beyond the encoder's bound
     - a substream with 9 escapes in a line, one of them the line's 11th
       value, underruns in release 4.0 and not in release 3.0. Within the
       bound nothing changes (see below).
   * - power at TT on the workload
     - 88.13 mW at 1.0 GHz and 96.55 mW at 1.1 GHz, 60.92 and 66.84 mW of
       it in the SRAMs, against release 3.0's 90.56 and 99.20 mW. The
       figures come from the whole sign-off runs of both grades on this
       layout (final.def c6ebfe81...), with the SRAMs' added power as in
       release 3.0.

The DEF gives the L as this polygon, in nm from the block's origin:

::

    DIEAREA ( 0 0 ) ( 0 200880 ) ( 122688 200880 ) ( 122688 100440 ) ( 245376 100440 ) ( 245376 0 ) ;

The reentrant corner is the vertex at (122.688, 100.440) um, which was at
(122.688, 106.920) um in release 3.0. The north-west corner came down from
y = 213.840 to 200.880 um.

Each signal pin moved only in y, and by how much depends on its edge. On the
west edge and on the notch's vertical edge the groups are spread over a
shorter span, so a pin moves more the higher it sits. The notch's horizontal
edge came down 6.48 um with every pin on it. Pin centres in release 4.0 and
their move against release 3.0, from the PINS sections of both final.def
files:

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 20 20

   * - Ports
     - Pins
     - Edge, layer
     - Release 4.0 (um)
     - Move in y (um)
   * - fabric_clk, fabric_rst_n
     - 2
     - west, M4
     - y 195.900 to 196.332
     - -12.960 to -12.912
   * - map_tvalid, map_tready, map_tlast, map_tuser
     - 4
     - west, M4
     - y 194.124 to 195.468
     - -12.864 to -12.816
   * - map_tdata[0..127]
     - 128
     - west, M4
     - y 137.964 to 193.692
     - -12.768 to -9.024
   * - reg_clk, reg_rst_n
     - 2
     - west, M4
     - y 137.100 to 137.532
     - -8.976 to -8.928
   * - reg_req, reg_write, reg_ack
     - 3
     - west, M4
     - y 135.756 to 136.668
     - -8.928 to -8.880
   * - reg_addr[0..15]
     - 16
     - west, M4
     - y 128.748 to 135.324
     - -8.832 to -8.400
   * - reg_wdata[0..31]
     - 32
     - west, M4
     - y 114.684 to 128.316
     - -8.352 to -7.440
   * - reg_rdata[0..31]
     - 32
     - west, M4
     - y 100.668 to 114.252
     - -7.440 to -6.480
   * - scan_out[0..15]
     - 16
     - west, M4
     - y 54.252 to 94.764
     - -6.384 to -3.552
   * - scan_in[0..15]
     - 16
     - west, M4
     - y 11.052 to 51.564
     - -3.360 to -0.480
   * - test_mode, scan_en
     - 2
     - west, M4
     - y 8.364 and 5.676
     - -0.288 and -0.096
   * - pix_in_data[0..63] (lanes 0 to 3)
     - 64
     - notch vertical, M4
     - y 105.468 to 195.852
     - -12.912 to -6.528
   * - core_clk, core_rst_n
     - 2
     - notch vertical, M4
     - y 103.692 and 101.532
     - -6.480
   * - pix_in_valid, pix_in_frame_start, pix_in_line_start, pix_in_ob_row
     - 4
     - notch horizontal, M5
     - x 123.228 to 126.492
     - -6.480
   * - pix_in_data[64..127] (lanes 4 to 7)
     - 64
     - notch horizontal, M5
     - x 127.644 to 242.412
     - -6.480
   * - pix_out_data[0..127]
     - 128
     - south, M5
     - x 7.116 to 238.236
     - none
   * - pix_out_valid, pix_out_frame_start, pix_out_line_start,
       pix_out_ob_row
     - 4
     - south, M5
     - x 116.220 to 129.180
     - none

Pins on the west edge are centred at x = 0.042 um, those on the notch's
vertical edge at x = 122.592 um, those on the notch's horizontal edge at
y = 100.344 um (106.824 um before) and those on the south edge at y = 0.042
um.

The supply pins are still the block's own M9 straps (see Power). Each keeps
its x and its width of 1.6 um and starts at y = 2.151 um. The straps over the
west half now end at y = 198.729 um (211.689 um before) and those over the
east half at 99.440 um (105.920 um before). The chip joins them as before,
from above through V9 or by M9 straps that continue them. The DEF places both
pins 3.24 um lower, at y = 50.795 um, with VDD at x = 234.360 um and VSS at
223.560 um as before. Inside the block the M8 grid has 18 straps on each net
instead of 19, and the supply layers and widths are those of release 3.0.

Chain 13 (scan_in[13] to scan_out[13]) shifts on fabric_clk, where it
shifted on core_clk in release 3.0, and both modes' constraints time its
ports on fabric_clk. The core domain has 13,129 flops in 13 chains and the
fabric domain 1,048 in two. The chains are first stitched by location after
placement, and then ordered by clock leaf behind the clock tree. There
each domain's flops are taken leaf net by leaf net and cut again into that
domain's chains, on the same ports and at lengths at most one apart. The
tree stage's log of this layout gives the counts below, and the chains
traced from scan_out to scan_in through final.def hold exactly those flops
on the clocks given.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Shift clock
     - Release 4.0
     - Release 3.0
   * - scan_in[0..12] to scan_out[0..12]
     - core_clk
     - 1,009 (chain 0) or 1,010 flops
     - 1,121 or 1,122 flops
   * - scan_in[13] to scan_out[13]
     - fabric_clk
     - 524 flops
     - 1,122 flops on core_clk
   * - scan_in[14] to scan_out[14]
     - fabric_clk
     - 524 flops
     - 1,048 flops
   * - scan_in[15] to scan_out[15]
     - reg_clk
     - 265 flops
     - 265 flops

The leaf order changes which flops sit on which chain of a domain and
their order on it, so patterns of release 3.0 do not apply, nor do any made
from an earlier netlist of release 4.0. The tester's patterns must be
generated again from release 4.0's netlist. Every stage inverts, so chains 0
and 15 invert as a whole (odd lengths) and the others do not. In release
3.0 chains 0, 4, 9 and 15 inverted.

The decoders now decode ten values of a line during the pre-fill instead
of eleven.
Within the encoder's bound (8 escapes in any substream of a line) both
releases give the same pixels and counts, so a source that keeps the bound
sees no change. A substream that breaks it with 9 escapes, one of them the
line's 11th value, is exact in release 3.0 and underruns in release 4.0,
which then misses every value from its first miss to the end of the line
(*fpn_corrector interface*, Map stream interface).

What chip integration must redo for release 4.0:

* Place the block from the new LEF. The box is 12.96 um shorter, and the
  notch for the sensor receiver starts 6.48 um lower and is as much
  shorter.
* Route to the pins that moved. Every pin on the west edge and on both
  inner edges moved down, and those on the south edge did not move.
* Join the M9 supply straps again. They stand at the same x and end lower.
* Time the block again with the timing models, netlist and SPEF of release
  4.0 for the grade the chip runs, and balance the chip's tree to the
  block's new clock arrivals. The port budgets are those of release 3.0.
* Generate the test patterns again from release 4.0's netlist, with chain 13
  on fabric_clk.
* Merge the new GDS and run the chip's DRC and LVS on it.

Release 3.0 notice
==================

Release 3.0 is one layout of revision 03 that signs off at two core clocks:
1.0 GHz against the specification's limits and 1.1 GHz against the faster
grade's. The function is that of release 2.1, now in the RTL, and ID still
reads 0x4650_4E03. What the chip sees change against release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 3.0 against release 2.1
   * - pixel latency
     - 10 core_clk cycles from pix_in_* to pix_out_* (9 before), at the
       same revision and ID. The output flags move with the pixels, and
       every beat still leaves at a fixed latency (*fpn_corrector
       interface*, Pixel interface).
   * - outline
     - the box is 245.376 x 213.840 um (209.520 before), the notch
       122.688 x 106.920 um. Every pin keeps its edge, layer, order and x.
       387 signal pins moved up by 0.048 to 4.32 um (map_tdata 3.02 to
       4.27 um, pix_in_data 2.16 to 4.32 um, the register port 2.16 to
       2.98 um, scan 0.14 to 2.11 um), and the VDD and VSS pin centres by
       1.76 and 2.16 um. The 132 pins on the south edge did not move.
   * - core_clk
     - 1.0 ns in the 1.0 GHz grade, 909 ps in the 1.1 GHz grade.
       fabric_clk (1.25 ns), reg_clk (10 ns) and scan shift (200 MHz) are
       the same in both.
   * - port budgets
     - the same picoseconds outside the block in both grades, so the share
       inside falls by 91 ps at 1.1 GHz on the core_clk ports (see the
       table below). The map stream and register port do not change.
   * - map source
     - the no-underrun rule is unchanged in core cycles, a 640-cycle slot,
       582 ns at 1.1 GHz. There a source of 56-group blocks may idle about
       17 fabric cycles a block, one beat in 26, not one in eight.
   * - hand-off views
     - one set for both grades. Timing models, aged timing and port timing
       come in one copy for each grade, made with that grade's SDCs and
       sign-off run.

.. list-table:: Time inside the block on the core_clk ports
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 1.0 GHz
     - 1.1 GHz
   * - pixel input (450 ps outside)
     - 520 ps
     - 429 ps
   * - pixel output (500 ps outside)
     - 470 ps
     - 379 ps
   * - register to register, core
     - 874 ps
     - 792 ps

The grade's testbench ran the map source at that allowance. In its blocks
run a frame of eight 56-group blocks came from a source that idled one beat
in 26 at the grade's own clocks (0.91, 1.25 and 10 ns), and every block
met its deadline. The same frame from a source that idled one beat in 20 or
more often fell behind (*The 1.1 GHz grade's bench at its clocks*).

Power and IR drop of the release run, at TT on the testbench's workload
with each grade's own clocks. Each SRAM carries its Liberty power plus the
limits' 3 or 5 mW (3.3 or 5.5 mW at 1.1 GHz), which is more than the
specification's figures alone. The total without that added power is given
beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - power at TT
     - 90.56 mW
     - 99.20 mW
   * - power at TT without the added SRAM power
     - 56.56 mW
     - 61.80 mW
   * - power at TT over mapped lines only, an estimate from a scratch run
       over the workload's second frame
     - 96.75 mW
     - 106.16 mW
   * - static IR drop, VDD and VSS
     - 1.09% and 1.13%
     - 1.20% and 1.24%

Use the views of the grade that the chip runs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - 1.0 GHz
     - 1.1 GHz
   * - timing models
     - lib/fpn_corrector_1000_{SS,TT,FF}.lib
     - lib/fpn_corrector_1100_{SS,TT,FF}.lib
   * - constraints
     - sdc/func.sdc, sdc/shift.sdc
     - sdc/func_1100.sdc, sdc/shift_1100.sdc
   * - aged and port timing
     - reports/1000/
     - reports/1100/
   * - GDS, LEF, netlist, SPEF, register map, spare list
     - the same files
     - the same files

The two grades' timing models are the same within 0.1 ps, because a
model's arcs do not depend on the clock period. The grade shows in the port
slack, which each grade's port timing report gives against its own SDC.

Release 2.1 ECO notice
======================

Release 2.1 is revision 03 of the block, a metal-only ECO on the layout of
release 2.0, whose base layers went to masks unchanged. It changes two things
that software sees (*fpn_corrector interface*, Configuration and commit, and
Revisions):

* CTRL.TRACK_RESTART acts once. It clears itself in the staged set in the
  first reg_clk cycle in which COMMIT reads 0 after the core has copied the
  set that carries it, so that set still restarts the tracker at the frame
  start at which it becomes active and later commits do not. A CTRL write that
  completes in that cycle keeps its value. A commit lost to a core reset
  leaves the bit as written, and a register reset clears it.
* ID reads 0x4650_4E03 (0x4650_4E02 in releases 1.2 and 2.0).

Software that commits a new set at every frame and wants one restart now
writes TRACK_RESTART = 1 once. Software that relied on the bit staying set
must write it again with each set that is to restart the tracker.

Every cell, tap and filler of release 2.0 keeps its master and place, and
nine spare gates of the register block's cluster take the new logic, one of
them a flop on a reg_clk leaf. The ECO changed the wires and vias of 24 nets
on M1 to M4. The masks that change are M1, M2, M3 and M4 and the vias V1, V2
and V3. Every base layer and M5 to M9 with V4 to V8 are those of release
2.0, and sign-off's frozen check holds them unchanged, with the ports, pins,
pin order, outline and the clock tree but for the one new sink.

``make compare-handoff`` compared the hand-off set of the release 2.1 run
with release 2.0's set from its release run at 233d3d7. Both sets take their
parasitics from the sign-off run of their own layout:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Against release 2.0
   * - LEF, SDCs, clock-layer report
     - the same (521 pins, SIZE 245.376 BY 209.52)
   * - netlist
     - the same 92,287 instances, none added, removed or resized; 9 nets
       added (the outputs of the used spares) and the used spares' pins
       moved off their tie nets
   * - SPEF
     - the 9 new nets, and 367 other nets with a new total capacitance (the
       rerouted nets and their neighbours), by at most 2.0 fF
       (``u_regs._0045_``, 0.58 to 2.58 fF)
   * - timing models
     - every pin and arc kept, pin capacitance unchanged. No delay arc moves
       by more than 2.4 ps. The setup constraint of reg_addr at SS rises by
       up to 26.3 ps, its worst from 918.7 to 939.8 ps of its 4 ns budget,
       because the ID decode now reaches the read-data mux. No hold
       constraint at FF rises by more than 0.3 ps (reg_wdata, 46.0 to
       46.3 ps), and no minimum clock-to-output falls
   * - GDS, register map, spare list, timing report, manifest
     - the new wires, revision 03's register map, the nine spares listed as
       used with their function, and the new layout's hashes

What chip integration must redo for release 2.1:

* Take the new GDS into the chip's masks for M1 to M4 and V1 to V3, and run
  the chip's DRC and LVS on it.
* Time the block again with the new netlist, SPEF and timing models. The
  register port is the only place where a model changes by more than a few
  ps. The clock arrivals are release 2.0's, but for the one reg_clk leaf
  that gained the new flop.
* Change the software's use of TRACK_RESTART and the expected ID.

Release 2.0 derivative notice
=============================

Release 2.0 is a derivative of release 1.2 for the next tape-out. Its
function is revision 02, as in release 1.2: a mapped line without a map sets
STATUS.MAP_MISSING and counts in MISSING_COUNT only when correction is on for
that line, and ID reads 0x4650_4E02 (*fpn_corrector interface*, Revisions).
Software written for release 1.2 needs no change. Revision 02 is now in the
RTL itself, so the netlist is synthesized from it rather than patched.

The layout is new. The L is 7.56 um shorter, for the specification's 52%
starting utilization, and 11 clusters of spare gates are placed for later
metal-only ECOs (see Spare gates). The ports, the pin groups, their edges and
their order, the pin layers, the clocks, the constraints and the port
budgets are those of release 1.2.

``make compare-handoff`` compared the hand-off set of the release 2.0 run at
233d3d7 with release 1.2's set from the release 1.2 run at fda3b93:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Against release 1.2
   * - LEF
     - SIZE 245.376 BY 217.08 becomes 245.376 BY 209.52, and the notch
       starts at y = 104.760 instead of 108.540. Every pin keeps its layer,
       edge and order, and 387 signal pins moved along their edge (table
       below). The M9 supply pins are as long as the L is tall, so they are
       shorter too.
   * - timing models
     - every pin and arc kept, with new values from the new layout (see
       the port timing below). scan_en's pin capacitance rises from 2.78 to
       4.75 fF at SS
   * - netlist, SPEF, GDS
     - a new synthesis and layout, with the 990 spare cells and tie cells
       (92,287 instances against 91,365)
   * - SDCs, register map
     - the same
   * - spare_gates.csv
     - new, the list of spare gates

The signal pins moved only in y. On the west edge and the vertical inner edge
each group is spread over a span that is 3.78 um shorter, so a pin moves by
its share of that and of the 7.56 um that the top edge came down:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Pins moved
     - Move in y (um)
   * - map_tdata, map_tvalid, map_tready, map_tlast, map_tuser
     - 132
     - -7.54 to -5.28
   * - reg_addr, reg_wdata, reg_rdata, reg_req, reg_write, reg_ack
     - 83
     - -5.18 to -3.79
   * - clocks and resets (core_clk, core_rst_n, fabric_clk, fabric_rst_n,
       reg_clk, reg_rst_n)
     - 6
     - -7.54 to -3.79
   * - pix_in_data (lanes 0 to 3 on the vertical edge, 4 to 7 on the
       horizontal edge) and the pixel input flags
     - 132
     - -7.54 to -3.78
   * - scan_in, scan_out, scan_en, test_mode
     - 34
     - -3.70 to -0.05
   * - pix_out_data and the pixel output flags (south edge)
     - 0
     - none

The timing models' worst budgets at the ports moved as below (worst over
every bit, in ps; setup and clock-to-output maximum at SS, hold and
clock-to-output minimum at FF). A hold constraint that rises, or a minimum
clock-to-output that falls, asks more hold margin of the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port and budget
     - Release 1.2
     - Release 2.0
   * - map_tvalid, hold at FF
     - 26.4
     - 41.9
   * - map_tuser, hold at FF
     - 37.1
     - 50.1
   * - pix_in_data, hold at FF
     - 105.5
     - 105.6
   * - pix_in_valid, setup at SS
     - 233.5
     - 169.7
   * - reg_addr, hold at FF
     - 30.3
     - 6.3
   * - reg_wdata, hold at FF
     - 57.6
     - 46.0
   * - pix_out_ob_row, minimum clock-to-output at FF
     - 196.1
     - 174.3
   * - pix_out_frame_start, minimum clock-to-output at FF
     - 198.8
     - 188.1
   * - pix_out_data, clock-to-output at SS, maximum / minimum at FF
     - 705.1 / 166.2
     - 699.6 / 169.1
   * - reg_ack, clock-to-output at SS
     - 742.0
     - 823.6

The other groups moved by less, or in the chip's favour, and ``make
compare-handoff`` prints every group.

What chip integration must redo for release 2.0:

* Place the block from the new LEF. The box is 7.56 um shorter, and the notch
  for the sensor receiver is 3.78 um lower and as much shorter.
* Route to the pins that moved. Pins on the west edge and on both inner
  edges moved down, those on the south edge did not move.
* Join the M9 supply straps again. They stand at the same x and end lower
  (see Power).
* Time the block again with the new timing models, netlist and SPEF, above
  all the hold at map_tvalid and map_tuser and from the pixel output flags,
  and balance the chip's tree to the new clock arrivals (see Clocks and
  resets).
* Merge the new GDS and run the chip's DRC and LVS on it.

Release 1.2 ECO notice
======================

Release 1.2 is revision 02 of the block, an ECO on the layout of release 1.1.
It changes two things that software sees (*fpn_corrector interface*,
Revisions):

* A mapped line without a map sets STATUS.MAP_MISSING and counts in
  MISSING_COUNT only when correction is on for that line. With
  CTRL.CORRECT_EN = 0 such a line is no event. Note that CORRECT_EN resets to
  1, so software that starts with correction off commits that first.
* ID reads 0x4650_4E02 (0x4650_4E01 in releases 1.0 and 1.1).

The ports, the pins, the LEF and the outline are those of release 1.1, and
every cell of release 1.1 keeps its place. The ECO added 14 cells beside
frame control and the register block and routed 39 nets again. The
views that change are the netlist, the GDS, the SPEF and the figures of the
timing models at the register port, where reg_addr gains the inputs of the
ID decode. The register map view is that of revision 02.

``make compare-handoff`` compared the hand-off set of the release 1.2 run at
fda3b93 with release 1.1's set as the release 1.2 run at 3c79fb1 rebuilt it
(``make handoff HANDOFF_DIR=build/handoff_1_1``, whose files all have the
hashes of release 1.1's manifest but for the date stamps in the GDS and SPEF
headers). Both sets take their parasitics from the sign-off run of their own
layout:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Against release 1.1
   * - LEF, SDCs, clock-layer report
     - the same
   * - netlist
     - the 14 new cells and their 14 nets added, nothing removed or
       resized
   * - SPEF
     - the 14 new nets, and 1,702 other nets with a new total capacitance
       (the rerouted nets and their neighbours), by at most 2.15 fF
       (``net79704``, 8.91 to 6.76 fF)
   * - timing models
     - every pin and arc kept. No delay arc moves by more than 4.1 ps, no
       pin capacitance by more than 0.02 fF, no max transition by more than
       0.01 ps. Each reg_addr pin that feeds the ID decode now has its
       shortest path through it, so its hold constraints rise by up to 148
       ps at SS, 98 ps at TT and 71 ps at FF. The worst hold constraint
       across reg_addr at FF is 30.3 ps against 28.6 ps in release 1.1 (at
       reg_addr[4] in both), so a top that budgets reg_addr by its own
       worst needs 1.7 ps more hold there. The register port's worst, at
       reg_wdata, is 57.6 ps in both
   * - GDS, register map, timing report, manifest
     - the new cells and wires, revision 02's register map, and the new
       layout's slacks and hashes

Outline and placement
=====================

The block is an L inside a box of 245.376 x 200.880 um. The north-east
quarter of the box (122.688 x 100.440 um, from x = 122.688 and y = 100.440
to the box corner) is cut out for the sensor receiver's lane alignment. The
notch holds no cell, wire, pin or strap of the block, on any layer. The LEF
gives SIZE as the whole box, and its obstructions cover the L only, so the
chip can place and route in the notch. A placer that reserves the whole SIZE
box leaves the notch empty. The receiver then needs a fixed placement or a
region of its own there.

In release 4.0's layout (final.def c6ebfe81...) the core area of the L,
inside the 2.16 um margin, is 35,059.2 um2, and the routed cells and SRAMs
fill 58.43% of it.

Both copies must keep pixel output on the south edge, toward the ISP front
end, so each copy is placed in R0 or MY. Signal pins sit on the block's M4
and M5 tracks (offset 12 nm, pitch 48 nm, both relative to the block's
origin), so the origin must keep them on the chip's tracks:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Orientation
     - Notch
     - Origin (lower-left corner of the placed box)
   * - R0
     - north-east
     - x and y on the chip's 48 nm M4 and M5 track grid
   * - MY
     - north-west
     - y on the 48 nm grid, x 24 nm off it

The MY offset follows from the width. 245.376 um is 5,112 pitches, so a
mirrored M5 pin at 12 nm from the west edge lands at 245.364 um, which is 24
nm off the grid that the R0 copy uses. Use place_macro with the exact origin
and orientation for each copy.

Pins
====

Signal pins are 24 nm wide stubs on the block's edge, on M4 along the
vertical edges and on M5 along the horizontal ones.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Edge
     - Layer
     - Ports
   * - west, upper half
     - M4
     - map stream and register port, with fabric_clk, fabric_rst_n, reg_clk
       and reg_rst_n beside them
   * - west, lower half
     - M4
     - scan_en, test_mode, scan_in, scan_out
   * - inner vertical edge
     - M4
     - pix_in_data of lanes 0 to 3, core_clk and core_rst_n at the
       reentrant corner
   * - inner horizontal edge
     - M5
     - pix_in_data of lanes 4 to 7 and the pixel input flags
   * - south
     - M5
     - pix_out_data, lanes 0 to 7 west to east, and the output flags

Signals inside the block route on M1 to M7. The chip must not route over the
L below M9.

Power
=====

The block has one supply pair, VDD and VSS at 0.7 V, with pins on M9. They
are the block's own M9 straps, 1.6 um wide at a pitch of 21.6 um, which run
vertically from y = 2.151 to 198.729 um over the west half and to 99.440
um over the east half (the LEF's pin shapes, here from release 4.0's
final.def c6ebfe81...). In R0 the VDD straps are centred at x = 18.36 + 21.6k
um and the VSS straps at x = 7.56 + 21.6k um (k = 0 to 10). In MY they are
mirrored about the box's centre line. The chip's grid joins them from above
through V9, or by M9 straps that continue them. The LEF leaves M9 and the
pad layer open apart from the pins, and blocks M8 and below over the L.

Static IR drop is limited to 2% of 0.7 V (14 mV) per rail. The block's
sign-off measures it from the block's own M9 pins, with each SRAM at its
Liberty power plus 3 mW (256x64) or 5 mW (256x128), and plus 3.3 or 5.5 mW
at 1.1 GHz, which is more than the specification's 3 and 5 mW alone. The drops of the levels add, so the chip's drop
from its bumps to those pins comes on top of the block's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release 2.0 run at 233d3d7)
     - VDD
     - VSS
   * - drop inside the block
     - 7.5 mV (1.07%)
     - 7.0 mV (1.00%)
   * - left for the chip within 2%
     - 6.5 mV
     - 7.0 mV

The same run gave 88.65 mW at TT on the workload, 60.96 mW of it in the SRAMs,
against 89.08 mW in release 1.2 and 98.7 mW in release 1.0. The SRAMs' fixed
power sets most of the drop, and its worst on each rail sits at a map bank in
the north-west quarter.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - core_clk
     - 1.0 GHz
     - 200 MHz
     - root at the reentrant corner
   * - fabric_clk
     - 800 MHz
     - 200 MHz
     - west edge
   * - reg_clk
     - 100 MHz
     - 200 MHz
     - west edge

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Each reset is active low, asserts at once inside the
block and is released through a two-stage synchronizer, so the chip can drive
it from any clock or from none. Each must be held low for at least its
minimum length.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Reset
     - Minimum length
     - Clock it releases on
   * - core_rst_n
     - 30 ns
     - core_clk
   * - fabric_rst_n
     - 5 ns
     - fabric_clk and core_clk
   * - reg_rst_n
     - 30 ns
     - reg_clk

The order of the resets is free. Any of them may be asserted alone or with
the others, at any time, and released in any order. At power-up the chip
should hold all three low until every clock runs, then release them. Software
must then write the staged registers and write COMMIT, as it must after any
later register or core reset (see *fpn_corrector interface*, Resets). The
map source must resend from the frame-marked block of the next frame after a
fabric or core reset. The block counts the frame marks against the frame
starts, so the chip must release a fabric or core reset at least four core_clk
cycles before a frame-start beat, or after it, and the source must send a
marked block for every frame with mapped lines from then on. map_tready and
reg_ack fall at the first rising edge of their own clock after a reset port
falls, never between edges.

The Liberty views give the clock insertion delay of each clock at its port.
The release 2.0 run measured these mean arrivals at the block's registers,
which the chip's tree must allow for when it balances the block against its
own registers:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 227 ps
     - 169 ps
     - 137 ps
   * - fabric_clk
     - 120 ps
     - 90 ps
     - 74 ps
   * - reg_clk
     - 137 ps
     - 105 ps
     - 86 ps

Most registers now sit behind a clock gate, and the mean counts them at their
own clock pins, after the gate.

Port budgets
============

The block is signed off against these delays outside it, measured from the
mean arrival of each clock at the block's registers. Each input is driven by
a BUFx4_ASAP7_75t_L and each output sees 4 fF. The chip must meet the
outside share on its side.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - Clock
     - Outside (max)
     - Inside
   * - pix_in_*
     - core_clk
     - 450 ps
     - 520 ps
   * - pix_out_*
     - core_clk
     - 500 ps
     - 470 ps, from a register next to the pin
   * - map_tvalid, map_tdata, map_tlast, map_tuser, map_tready
     - fabric_clk
     - 550 ps
     - 670 ps
   * - reg_*
     - reg_clk
     - 4 ns
     - about 6 ns
   * - scan_in, scan_out
     - their chain's clock
     - 250 ps
     -

In the 1.1 GHz grade of release 3.0 the outside shares are the same, so the
inside shares are 429 ps for pix_in_* and 379 ps for pix_out_*, and the map
stream and register port keep theirs.

Sign-off's worst paths at SS are all inside the block. Among the ports,
pix_in_valid, which opened the lane slices' clock gates, had the largest setup
constraint of the timing model at SS (169.7 ps in release 2.0), so a chip that
took more than 450 ps outside on it failed there first. From release 3.0 it
reaches only registers.

The hold budget is a minimum delay of 0 outside every port. In shift mode the
register port keeps its functional share of the 5 ns period, as set in the
shift SDC.

Scan and test
=============

The block has 16 scan chains of scan flops whose only output is QN, so every
stage inverts and a chain of odd length inverts as a whole. Each chain stays
inside one clock domain, and each domain has a fixed number of chains. The
chains are stitched by location after placement. Behind the clock tree each
domain's flops are then taken leaf net by leaf net and cut again into the
same chains, so that most hops join two flops of one clock leaf, which
keeps hold cells off most hops. In release 4.0 13,235 of the 14,426 hops stay within a leaf, and
1,021 of the 2,324 hold cells of final.def (c6ebfe81...) drive scan inputs
alone, against 4,678 of 6,354 in release 3.0's final.def (a7d30c49...).

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Chains
     - Shift clock
     - Length
     - Inverts
   * - scan_in[0] to scan_out[0]
     - core_clk
     - 1,009 flops
     - yes
   * - scan_in[1..12] to scan_out[1..12]
     - core_clk
     - 1,010 flops
     - no
   * - scan_in[13] to scan_out[13]
     - fabric_clk
     - 524 flops
     - no
   * - scan_in[14] to scan_out[14]
     - fabric_clk
     - 524 flops
     - no
   * - scan_in[15] to scan_out[15]
     - reg_clk
     - 265 flops
     - yes

These are the chains of release 4.0 as the tree stage's log gives them and
as they trace through final.def (c6ebfe81...), 14,442 flops in all. The
mode constraints time each chain's ports on its own shift clock. Release
3.0 had 14 core_clk chains of 1,121 or 1,122 flops and one fabric_clk chain
of 1,048, and its chain 13 shifted on core_clk (see Release 4.0 notice).

Every clock gate of the block, those of the RTL and the 706 that synthesis
adds in release 4.0 (850 in release 3.0), has scan_en on its test enable, so every gate stays open while scan_en
is 1 and the chains shift through them. In capture (scan_en at 0) each gate
follows its functional enable, so a tester's capture cycle clocks only the
registers whose enables the pattern sets.

scan_en and test_mode must be 0 in functional use and 1 throughout shift.
With test_mode at 1 each reset port drives its domain directly, past its
synchronizer, so the tester controls every reset. The reset and data
synchronizer flops are not on the chains. Every input port, scan_en and
test_mode included, drives a single buffer inside the block.

Spare gates
===========

From release 2.0 the block holds 11 clusters of spare gates for a later
metal-only ECO, one beside each pair of lanes and one beside each of frame
control, the register block, the map store, the fill, each tracker and the
scale unit. Each cluster has 82 RVT cells (NAND2, NOR2, INV, AND2, OR2, AO21,
OR4, AO221, AOI22, XOR2, BUF, HB1, six SDFHx1 scan flops and two TIEHI) and
8 TIELO cells that tie every spare input low. Outputs are open. The
hand-off set lists every spare in spare_gates.csv, and the plan gives the
mix and the scheme (*fpn_corrector plan*, Release 2.0).

The free spares are dead logic to the chip. Their leakage is in the block's
power figures, and the chip's timer reports the free spare flops' clock pins
as unclocked, which is expected. Release 2.1 uses nine spares of the
register block's cluster, which spare_gates.csv lists as used with the
function that each took, and leaves 65 spare flops free. From release 3.0
revision 03 is in the RTL, so every spare is free again. Release 4.0's
final.def (c6ebfe81...) holds the same 990 spares. None of their outputs
drives a load, and the clock pins of all 66 spare flops are tied low. A metal-only ECO of the block changes its
wires and vias on M1 to M7 only. Cells, taps, fill and the M8 and M9 grid
keep their places, so the LEF outline, pins and power stay the same, and
the chip takes a new GDS, netlist, SPEF and timing models.

``make check-spares`` writes the spare list from the final DEF into
``build/spares``. It fails on an unplaced spare, an input off its tie, a
driven output, a spare on a scan net, or a cluster whose mix or spread is
off the settings. With SPARES_USED, each listed spare must be used and
every other one must be free.

Views
=====

``make handoff`` builds the views from the final layout into
``build/handoff``. It reads final.odb, final.def, final.v and final.gds of
``build/layout`` and the whole sign-off run, and rebuilds the layout first when
its inputs have changed, and ``make release`` ends with it. Release 2.1's
set, built from the revision 03 ECO's layout with the spare list that names
the used spares, is rebuilt at that release's commit (ed8d13d) by ``make
release``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents and source
   * - fpn_corrector.gds
     - the merged layout, a copy of final.gds
   * - fpn_corrector.lef
     - abstract of the block with the M9 supply pins and obstructions held
       to the L (see Outline and placement)
   * - fpn_corrector.v
     - the routed netlist with scan chains, a copy of final.v
   * - lib/fpn_corrector_1000_{SS,TT,FF}.lib
     - timing models of the 1.0 GHz grade, one per corner, each written in
       a session with that corner's libraries alone from func.sdc. The
       library name and its comment name the grade and the SDC
   * - lib/fpn_corrector_1100_{SS,TT,FF}.lib
     - the same for the 1.1 GHz grade, from func_1100.sdc
   * - spef/fpn_corrector_{SS,TT,FF}.spef
     - parasitics of the routed block, the same for both grades
   * - sdc/func.sdc, sdc/shift.sdc
     - the block's constraints of both modes at 1.0 GHz, with the aged
       derates
   * - sdc/func_1100.sdc, sdc/shift_1100.sdc
     - the same at 1.1 GHz
   * - reports/1000/timing_aged.rpt, reports/1100/timing_aged.rpt
     - worst setup and hold slack of each mode and corner with its path,
       and the setup at SS without the ageing derate, each from its
       grade's SDCs and sign-off run
   * - reports/1000/port_timing.rpt, reports/1100/port_timing.rpt
     - worst setup and hold slack at SS and FF of the paths from each
       input group and to each output group, in each mode, with the
       grade's SDCs
   * - reports/clock_layers.rpt
     - the share of clock trunk wire on M6 and M7 for each clock
   * - regmap/fpn_corrector_regs.csv, regmap/fpn_corrector_regs.h
     - the register map for software and the chip's register catalogue,
       one row per field, generated from the register table of
       *fpn_corrector interface*
   * - spare_gates.csv
     - every spare gate with its cell, cluster, placed origin and the tie of
       its inputs (see Spare gates)
   * - MANIFEST.txt
     - every file of the set with its size and sha256, the commit that
       built it and, for each grade, the sign-off run that judged the
       layout, its verdict, the SDCs and the views made with them

The parasitics and the timing report come from the whole sign-off run when
that run judged the same final.def (its report holds the file's hash).
Otherwise the views sessions extract the final database with the platform's
rules, and the timing report comes from the project's own report_checks, one session
per mode and corner, with the mode's full SDC. The kit's extraction rules
have a single corner, so the three SPEF files hold the same values.

The timing report also gives the worst setup slack at SS without the
ageing share of the late cell derate (cells at 1.05 instead of 1.11, the rest
unchanged), from the project's own timing sessions on the same layout and parasitics.
It shows what the long-life grade costs, and is not a signed-off figure.

``make handoff`` stops when the clock trunk wire on M6 and M7 is under its
target (90%), and at its end when any view or report of the table above is
missing or empty.

Each view is rebuilt from a clean checkout with the installed tools:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Rebuilds
   * - ``make gds THREADS=8``
     - the kit copies, synthesis, every layout stage, final.gds and the
       register map
   * - ``make signoff THREADS=8``
     - the whole sign-off run and the project's own checks
   * - ``make handoff THREADS=8``
     - the views, the reports, the spare list and the manifest, from the
       final layout and its sign-off run's parasitics
   * - ``make regmap``
     - the register map view of revision 03, and the test cases of both
       grades, which sign-off compares with the committed ones
   * - ``make compare-handoff OLD_HANDOFF=DIR``
     - a reStructuredText table of what changed between another hand-off
       set and ``build/handoff`` (or NEW_HANDOFF): files, LEF pins,
       Liberty pins and arcs, netlist instances and SPEF nets, with tables
       of the pins that moved, of the models' port timing by grade and of
       each grade's port slack

The timing models are written from the functional SDC without its
set_driving_cell line. With it, every arc of a model would include the
driver's delay (about 25 ps on ASAP7), and the chip would read hold at the
block's inputs that much too optimistic. The derates of the SDC stay in, so
the models carry the aged late cell derate of 1.11. The SDC copies are the
block's own constraints, and the chip writes its own at its level.

Known limits
============

* The SRAMs have a typical Liberty view only (0.7 V, 25 C), which every
  corner uses with derates of 1.16 late and 0.90 early. Every figure in the
  views that involves an SRAM (its clock-to-output, setup and hold at its
  pins, and the paths through it) is an estimate at SS and FF.
* The GDS holds the SRAMs as empty cells, because the kit has no layout for
  them. The chip's merge must supply those cells.
* The timing models leave out path exceptions that use -through or -to
  (the reset ports' bound to every register and the crossings' maximum
  delays), so a model can be tighter than the block at those pins.
* A model is written for the functional mode only. Shift-mode timing at the
  chip uses the shift SDC on the netlist and SPEF.
* An extraction made by the views sessions leaves out the via resistances
  that the sign-off extraction sets, so its figures can differ slightly from
  sign-off's.
* The views have not been loaded into a chip-level run, so the chip's
  first flat timing is their first use. A block's hold inside a chip has
  read a few ps worse in flat timing than alone. The block keeps 12.9 ps of
  hold at FF for that in release 4.0 (the whole sign-off runs of both
  grades on final.def c6ebfe81..., 13.5 ps in release 2.0). The chip should
  time the block flat with its netlist and SPEF before it freezes its own
  tree.
