==================================
fpn_corrector integration notes
==================================

fpn_corrector is a flat hard block on ASAP7 that corrects the fixed-pattern
noise of one sensor port. The camera processor holds two copies, one per
port, and each copy is placed and powered as a macro with its own views. The
block runs three asynchronous clocks (core_clk at 1.0 GHz, fabric_clk at
800 MHz and reg_clk at 100 MHz) and is built to long-life grade, so its
timing views carry the aged derates. What the ports do is specified in
*fpn_corrector interface*, and the floorplan and budgets are derived in
*fpn_corrector plan*. These notes give what the chip needs to place, power,
time and test the block.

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
ID decode. The register map view is that of revision 02 (from eco/regmap).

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

The block is an L inside a box of 245.376 x 217.080 um. The north-east
quarter of the box (122.688 x 108.540 um, from x = 122.688 and y = 108.540
to the box corner) is cut out for the sensor receiver's lane alignment. The
notch holds no cell, wire, pin or strap of the block, on any layer. The LEF
gives SIZE as the whole box, and its obstructions cover the L only, so the
chip can place and route in the notch. A placer that reserves the whole SIZE
box leaves the notch empty. The receiver then needs a fixed placement or a
region of its own there.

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
vertically from y = 2.151 to 214.929 um over the west half and to 107.636
um over the east half. In R0 the VDD straps are centred at x = 18.36 + 21.6k
um and the VSS straps at x = 7.56 + 21.6k um (k = 0 to 10). In MY they are
mirrored about the box's centre line. The chip's grid joins them from above
through V9, or by M9 straps that continue them. The LEF leaves M9 and the
pad layer open apart from the pins, and blocks M8 and below over the L.

Static IR drop is limited to 2% of 0.7 V (14 mV) per rail. The block's
sign-off measures it from the block's own M9 pins, with the SRAMs at 3 mW
(256x64) and 5 mW (256x128). The drops of the levels add, so the chip's drop
from its bumps to those pins comes on top of the block's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release 1.1 run at 9fae2c9)
     - VDD
     - VSS
   * - drop inside the block
     - 8.1 mV (1.15%)
     - 6.9 mV (0.99%)
   * - left for the chip within 2%
     - 5.9 mV
     - 7.1 mV

The same run gave 89.1 mW at TT on the workload, 60.9 mW of it in the SRAMs, against
98.7 mW in release 1.0. The drop barely moved from release 1.0 (1.16%), because
the SRAMs' fixed power sets most of it and release 1.1 does not change that.
The worst drop of each rail sits at a map bank in the north-west quarter.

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
fabric or core reset.

The Liberty views give the clock insertion delay of each clock at its port.
The release 1.1 run measured these mean arrivals at the block's registers,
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
     - 230 ps
     - 171 ps
     - 139 ps
   * - fabric_clk
     - 124 ps
     - 93 ps
     - 76 ps
   * - reg_clk
     - 144 ps
     - 109 ps
     - 89 ps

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

The tightest input is still pix_in_valid, which opens the lane slices' clock
gates. In release 1.1 it keeps 62 ps of setup slack at SS inside the block by
our own timing on the release run's extraction, which is not a sign-off figure.
Sign-off's worst paths at SS are all inside the block. A chip that takes more
than 450 ps outside on pix_in_valid fails there first.

The hold budget is a minimum delay of 0 outside every port. In shift mode the
register port keeps its functional share of the 5 ns period, as set in the
shift SDC.

Scan and test
=============

The block has 16 scan chains of scan flops whose only output is QN, so every
stage inverts and a chain of odd length inverts as a whole. The chains are
stitched by location after placement, and each stays inside one clock
domain.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Chains
     - Shift clock
     - Length
   * - scan_in[0..13] to scan_out[0..13]
     - core_clk
     - 1,065 or 1,066 flops
   * - scan_in[14] to scan_out[14]
     - fabric_clk
     - 1,048 flops
   * - scan_in[15] to scan_out[15]
     - reg_clk
     - 264 flops

Every clock gate of the block, those of the RTL and the 861 that synthesis
adds, has scan_en on its test enable, so every gate stays open while scan_en
is 1 and the chains shift through them. In capture (scan_en at 0) each gate
follows its functional enable, so a tester's capture cycle clocks only the
registers whose enables the pattern sets.

scan_en and test_mode must be 0 in functional use and 1 throughout shift.
With test_mode at 1 each reset port drives its domain directly, past its
synchronizer, so the tester controls every reset. The reset and data
synchronizer flops are not on the chains. Every input port, scan_en and
test_mode included, drives a single buffer inside the block.

Views
=====

``make eco-handoff`` builds the views of release 1.2 from the ECO's final
layout into ``build/handoff``, and ``make release`` ends with it. It reads
final.odb, final.def, final.v and final.gds of ``build/eco/layout`` and the
ECO's sign-off run, and rebuilds them first when their inputs have changed.
``make handoff`` alone builds the same set from release 1.1's layout in
``build/layout``.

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
   * - lib/fpn_corrector_{SS,TT,FF}.lib
     - timing models, one per corner, each written in a session with that
       corner's libraries alone
   * - spef/fpn_corrector_{SS,TT,FF}.spef
     - parasitics of the routed block
   * - sdc/func.sdc, sdc/shift.sdc
     - the block's constraints of both modes, with the aged derates
   * - reports/timing_aged.rpt
     - worst setup and hold slack of each mode and corner with its path
   * - reports/clock_layers.rpt
     - the share of clock trunk wire on M6 and M7 for each clock
   * - regmap/fpn_corrector_regs.csv, regmap/fpn_corrector_regs.h
     - the register map for software and the chip's register catalogue,
       one row per field, generated from the register table of
       *fpn_corrector interface*
   * - MANIFEST.txt
     - every file of the set with its size and sha256, the commit that
       built it and the sign-off run that judged the layout

The parasitics and the timing report come from the whole sign-off run when
that run judged the same final.def (its report holds the file's hash).
Otherwise the views sessions extract the final database with the platform's
rules, and the timing report comes from our own report_checks, one session
per mode and corner, with the mode's full SDC. The kit's extraction rules
have a single corner, so the three SPEF files hold the same values.

The timing report also gives the worst setup slack at SS without the
ageing share of the late cell derate (cells at 1.05 instead of 1.11, the rest
unchanged), from our own timing sessions on the same layout and parasitics.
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
     - the whole sign-off run of release 1.1's layout and of the ECO's, and
       the project's own checks on the ECO's layout
   * - ``make eco THREADS=8``
     - the patched sources, their synthesis, the ECO on release 1.1's
       final layout and its GDS
   * - ``make eco-handoff THREADS=8``
     - the views, the reports and the manifest, from the ECO's layout and
       its sign-off run's parasitics
   * - ``make regmap``
     - the register map view of revision 01 alone (revision 02's comes
       with ``make eco``)
   * - ``make compare-handoff OLD_HANDOFF=DIR``
     - a table of what changed between another hand-off set and this one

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
  read a few ps worse in flat timing than alone. The block keeps 13.3 ps of
  hold at FF for that, on scan hops from QN to SI, and the chip should time
  the block flat with its netlist and SPEF before it freezes its own tree.
