Power recovery at 1.0 GHz
=========================

Release 1.0 drew 98.69 mW at TT on the bench workload, of which 60.97 mW is in the ten SRAMs (their
Liberty power and the 34 mW that the specification's limits add for them). The breakdown of that run
(runs/power_breakdown_1_0.rst) put 21.3 mW in the 16,275 flip-flops and 8.9 mW in the clock tree.
10,492 flops hold an enable, yet the clock reached all of them every cycle that their slice gate was
open, and the eight slice gates were open 92.8% of the workload. The flops' clock pins were most of
the logic's power, so they were gated.

Every power figure below is sign-off's power_mw from ``signoff run --only`` on a routed layout, each
into its own output folder, and each breakdown is scripts/power_breakdown.py on that run. Setup and
hold are sign-off's at SS and FF, func mode, from the same runs.

Synthesis clock gating
----------------------

Synthesis now gates each group of registers that shares an enable with a kit ICG, in place of the
enable multiplexer (commit 33100e3). With ICGx1 named as the gate it made 1,615 gates for 9,123 bits
and dropped 8,200 cells of multiplexers. The gates' test inputs come out tied low, so the scan swap
puts them on scan_en. The layout of that netlist drew 91.63 mW. Flops fell from 21.3 to 13.1 mW,
and 1,141 of the new gates were open less than 10% of the workload.

The first layout read -0.7 ps setup on the flow's own extraction, on the address of store bank 2.
With most registers behind the new gates, the leaf nets that drive only gates counted as trunk in
the tree stage, so each store bank was fed its clock from a leaf 85 to 92 um away. The bank's clock
arrived late with a 79 ps slew, and hold repair padded its address paths with eleven buffers. The
SRAMs are now fed from the nearest leaf that clocks registers or gates, 3 to 64 um away (a2cbbb9),
and the same rule now tells trunk from leaf for the trunk's double spacing and for the clock-layer
check (14b16bf). That layout gave setup +35.5 ps and hold +12.9 ps at sign-off, and 91.40 mW.

The gates themselves drew 2.17 mW, and half of them held five flops or fewer. A gate's clock pin
loads the tree like four flops, so small groups save little. ICGx2, which synthesis fills with about
ten bits, gave 861 gates (aff4db5). The slew margins of each stage were set at the same time from the
measured estimate gaps (runs/slew_margin.rst, 5ea40cd). That layout drew 89.49 mW, with setup +37.9 ps
and hold +12.4 ps.

Hold cells and the clock tree
-----------------------------

Hold repair may now use the kit's delay cells HB1xp67 to HB4xp67 (RVT), freed around the hold
repair alone. It keeps 100 ps of setup slack before it pads a shared stem, repairs to 12 ps behind
the tree and on the global routes and to 15 ps in the ECO round, and repairs only the ends under its
margin (the tool option in tools/layout_hooks.tcl). The ECO round's slew repair upsized 14 of the
weak hold cells and an SRAM data input fell to -0.3 ps at FF, so the round repairs hold once more
after the slew (0949cca). The margins, the scan hops and the cells' checks are in
runs/hold_repair.rst. On the clock-gated netlist, an ECO margin of 13 ps left sign-off at +10.1 ps
hold at FF, on a store register into an SRAM data input, so the round now repairs to 15 ps.

Raising the tree's slew aim from 40 to 48 ps took the core clock tree from 780 to 770 buffers and
setup on the flow's extraction from +32.1 to +28.2 ps. The measured clock slew was 25.7 ps against
the 50 ps limit, but ten buffers were not worth 4 ps, so the aim stays at 40 ps. Holding each lane
slice to a column lengthened the global routes by 7 to 18% and was dropped (runs/slice_regions.rst).

SRAM clocks and the last slew repair
------------------------------------

The clock slew check then read 60.8 ps at SS at the clock pin of store bank 6, whose own buffer
stood beside its leaf's driver and drove 64 um of wire to it. Each SRAM buffer now stands beside the
register or gate of its leaf that lies nearest to the SRAM (at first beside any load, which put two
of them at the far end of a leaf that feeds other buffers, at 50.5 ps). The worst clock pin now reads
45.9 ps, at bank 4, 44 um from its buffer (9fae2c9).

Sign-off read 75.0 ps data slew at the input of a BUFx16f that a weak hold cell drove. The ECO round
times the nets it changes on estimated wires, whose gap to sign-off's extraction reached 13 ps
(runs/slew_margin.rst). The ECO stage now runs a second round that repairs slew on the first round's
own extraction, with 17% in hand for its 4.5 ps gap to sign-off's, and hold after it (0b553f3).
Sign-off's worst data slew went back to 66.7 ps.

The worst setup path of release 1.0, pix_in_valid into the slice clock gates at +23.6 ps, had two
hold buffers on its shared stem. Without the enable multiplexers, the port's register loads no longer
need hold on that stem, and the setup margin of the hold repair keeps it clear. In the ICGx2 run the
path had +49.3 ps, and the stem holds the port buffer and three fan-out buffers only.

Clock tree
----------

With 772 gates at the leaves of core_clk, the tree drives gates where it drove registers. The tree
builder clusters sinks by its own rule, bounded by the 40 ps slew that it aims at, and the settings
of the tree stage were kept apart from the SRAM feed and the trunk rule above. ``make
clock-tree-report`` on the two release layouts gives:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - core_clk
     - Release 1.0
     - Release 1.1
   * - clock buffers (upper, leaf, SRAM, below gates)
     - 801 (41, 106, 10, 644)
     - 780 (28, 99, 10, 643)
   * - leaf fanout (min / median / max)
     - 1 / 20 / 50
     - 1 / 12 / 39
   * - gates at the leaves / higher
     - 0 / 16
     - 772 / 17
   * - flops behind a gate
     - 86.0%
     - 94.7%
   * - wire on trunk / leaf nets
     - 7,097 / 16,717 um
     - 6,065 / 20,563 um
   * - levels from the port to a flop
     - 6 / 7 / 8
     - 6 / 7 / 8
   * - mean arrival at the registers, SS / TT / FF
     - 221 / 165 / 133 ps
     - 230 / 171 / 139 ps
   * - skew at SS
     - 25.8 ps
     - 25.8 ps

The leaves carry fewer, heavier sinks (a gate's clock pin is about four flops' load), so their
median fanout fell from 20 to 12 at a similar buffer count, and the leaf wire grew by 3.8 mm while
the trunk shrank. Insertion grew by 9 ps at SS, and skew stayed the same. The tree drew 6.9 mW and the gates 1.7 mW, against 8.9 and 0.1 mW.
fabric_clk went from 36 buffers driving 1,060 flops to 33 buffers driving 88 gates and 20 flops.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0 (f506159)
     - ICGx1, SRAM feed fixed
     - ICGx2, slew margins
     - Release 1.1 (9fae2c9)
   * - power_mw at TT
     - 98.69
     - 91.40
     - 89.49
     - 89.08
   * - of which SRAMs
     - 60.97
     - 60.95
     - 60.95
     - 60.95
   * - flip-flops (mW)
     - 21.34
     - 13.13
     - 13.39
     - 13.37
   * - clock tree buffers and gates (mW)
     - 8.98
     - 10.65
     - 8.59
     - 8.58
   * - setup at SS, func (ps)
     - +23.6
     - +35.5
     - +37.9
     - +41.2
   * - hold at FF (ps)
     - +13.3
     - +12.9
     - +12.4
     - +12.7
   * - data slew at SS (ps)
     - 71.2
     - 67.3
     - 62.3
     - 66.7
   * - clock slew (ps)
     - 27.4
     - 25.4
     - 25.7
     - 25.7
   * - clock gates
     - 17
     - 1,632
     - 878
     - 878
   * - slew repair / hold cells
     - 16,222 / 7,522
     - 13,252 / 8,487
     - 11,456 / 8,141
     - 11,454 / 6,550

The SRAMs' share is the same in every run, since neither their views nor their activity changed.
The release run is recorded in runs/release_1_1.rst. Clock slew is sign-off's, at the register
clock pins. The own check at every clock tree pin read 45.9 ps at an SRAM clock pin in release 1.1.
