========================================
Revision 03 ECO on release 2.0's layout
========================================

Revision 03 makes CTRL.TRACK_RESTART act once and sets ID to 0x4650_4E03
(*fpn_corrector interface*, Configuration and commit). It was made in metal
alone on release 2.0's final layout, whose base layers had gone to masks, from
the spare gates placed in release 2.0 (*fpn_corrector plan*, Revision 03
ECO). eco/layout.tcl reads release 2.0's final DEF, checks the nets that it
taps against their drivers, rewires the spares, holds every other net as a
special net and routes the changed nets on M2 to M4. eco/splice_routes.py
puts those routes into the edited netlist's DEF, and eco/finish.tcl checks
and times the result. Each trial below ran the three in a scratch folder on
the same base, in under a minute.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Trial
     - Changed nets
     - Result
   * - 1: acknowledge_seen from the QN of the acknowledge synchronizer's
       second stage, ID decode from u_regs._0067_, ID bit at reg_rdata[0]'s
       D input
     - 24
     - u_regs._0067_ runs on M5, and its new route would have removed that
       wire, against the frozen M5 layer. Dropped before sign-off.
   * - 2: as 1, with the decode from its two halves, u_regs._0012_ and
       u_regs._0017_
     - 25
     - Every changed net on M1 to M4. Sign-off's structure, equiv,
       placement, crossings, lvs, routing and clocks passed, and frozen
       failed on the new clock sink alone, which the ECO's configuration now
       lists. 25 nets rerouted, no cell added, removed, resized or moved.
       The review then found that the stage had timed the layout without
       its wires (R3-1). On its own SPEF the decode's net, 131 um from an
       OR5 beside the west pins, had 202.8 ps of slew at SS and the
       synchronizer's QN 90.7 ps, against 80 ps. Dropped.
   * - 3: busy_seen on COMMIT's inverted busy at the XNOR beside the
       cluster, decode from u_regs._0018_ (the upper bits all 0, a local
       inverter) and u_regs._0017_ through an INV and an AND2, ID bit by an
       AO21 at reg_rdata[0]'s D
     - 24
     - No slew over 80 ps, but 71.5 ps on the read-data nets, which run 15
       to 20 um to the cluster and back. Over release 1.2's margin of
       66.7 ps. Dropped.
   * - 4: as 3, with the ID bit at input E of the AND5 that gives the
       inverted bit 0 of the read value, 3 um above the cluster, and the
       decode by an INV, a NAND2 and an AND2
     - 23
     - 66.3 ps on u_regs._0018_, whose INVx1 drives 8.3 um to the NAND2.
       Too close to 66.7 ps. Dropped.
   * - 5: as 4, with a NOR2 as the inverter and an AOI22 as the NAND, both
       in the cluster's rows nearest to the decode's drivers (unused inputs
       stay tied)
     - 24
     - Worst changed net 60.8 ps on the stage's SPEF. Kept.

The kept scheme's whole sign-off run with --record (the layout of commit
c9dc43c, sources as at 4719d20) gave SIGNOFF PASS, 31 checks passed, antenna,
levels and record not applicable, in 31 min 56 s at 8 threads::

    PASS  frozen       17 of 17 items passed, 376 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.038681 hold_slack_ns=0.013505 ...
    SIGNOFF PASS fpn_corrector-rev03: 31 passed; not applicable: antenna, levels, record

The second planted fault (R3-4) came after that run. Both fail the new run in
the release run (release_2_1.rst).

Spares used
===========

Nine spare cells of the register block's cluster, listed with their function
by make check-spares and in the hand-off's spare_gates.csv:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Spare
     - Cell
     - Function (origin in um)
   * - spare_registers_nor2x1_0
     - NOR2x1
     - busy_seen reset term (75.114, 83.700)
   * - spare_registers_sdfhx1_2
     - SDFHx1
     - busy_seen register, on clknet_leaf_12_reg_clk (76.680, 85.320)
   * - spare_registers_nor2x1_3
     - NOR2x1
     - busy_seen out of reset (75.546, 83.700)
   * - spare_registers_and2x2_0
     - AND2x2
     - copy_acknowledged (80.028, 83.700)
   * - spare_registers_or2x2_1
     - OR2x2
     - staging clock enable (73.278, 83.700)
   * - spare_registers_nor2x1_4
     - NOR2x1
     - TRACK_RESTART keep term (75.276, 82.890)
   * - spare_registers_nor2x1_2
     - NOR2x1
     - ID address decode, low bits (B stays tied) (74.736, 83.160)
   * - spare_registers_aoi22x1_3
     - AOI22x1
     - ID address decode (B1 and B2 stay tied) (75.384, 84.510)
   * - spare_registers_and2x2_5
     - AND2x2
     - ID bit 0 (72.900, 83.970)

893 spare gates stay free with every input tied and every output open, and
the 88 tie cells keep their places. The used flop's SE and SI stay on their
tie net, so it is off the scan chains, and the other 65 spare flops' clock
pins stay tied low.

Nets and layers
===============

24 nets change pins and are routed again, and sign-off counts 24 nets
rerouted, so the router moved no neighbour:

- 9 new nets, each driven by a used spare (eco_busy_seen_next,
  eco_busy_seen_n, eco_busy_seen_live, eco_copy_acknowledged,
  eco_staging_enable, eco_restart_keep, eco_id_low_zero, eco_id_miss,
  eco_id_read_term);
- 8 base nets that gain a load or lose one (u_regs._0045_, net94127,
  u_regs._0017_, u_regs._0018_, u_regs._0054_, u_regs._0213_, u_regs._0214_,
  u_regs.u_clock_gate._01_);
- 6 spare tie nets of the cluster that lose pins (spare_registers_tie_0, 1,
  2, 3, 5 and 7);
- the clock leaf clknet_leaf_12_reg_clk, which gains the new sink and is
  routed again on M2 to M4 (11.7 um before, 16.3 um after).

Every new route lies on M1 to M4 with VIA12, VIA23 and VIA34. The splice
fails on any other layer, and sign-off's frozen check found the wires, vias
and fill of M5 to M9 and V4 to V8 unchanged, with the base layers, ports,
pins, pin order, outline and clock tree (but the one sink). The masks that
change are therefore M1 to M4 and V1 to V3. The stage's own checks against
the base, read in the same session before the edits, found 2 wiring faults
(rings on two core_clk leaves), 268 router markers (pins on the notch's edge,
against the outline that the DEF gives) and no antenna net, as the base has.

New paths
=========

On sign-off's extraction of the kept layout (make eco-paths), the worst paths
through the used spares:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Path
     - Slack
   * - setup SS
     - reg_addr[15] to staged_ctrl[2]
     - +5,024.8 ps
   * - setup SS
     - reg_rst_n to staged_ctrl[2] (reset maximum delay)
     - +574.5 ps
   * - hold FF
     - synchronizer's second stage to busy_seen
     - +55.7 ps
   * - hold FF
     - busy_seen to staged_ctrl[2], behind the staging clock gate
     - +66.1 ps
   * - hold FF
     - status_missing_count[0] through the read value's AND5 to
       reg_rdata[0]
     - +90.8 ps
   * - hold SS
     - synchronizer's second stage to busy_seen
     - +130.6 ps

The worst slew of a changed net is 58.7 ps at SS, at the decode's AOI22.
The block's worst setup (+38.7 ps func SS), hold (+13.5 ps FF), data slew
(63.4 ps), clock tree slew (45.4 ps, own check), power (88.65 mW at TT) and IR
drop (1.07%) are release 2.0's, on the same paths and nets.

Not checked or open
===================

- A core reset asserted within the cycle in which COMMIT first reads 0 is a
  free order (R3-3). It was seen in a scratch simulation of the RTL only,
  since the bench cannot place a reset that exactly.
- The new register is not scanned (R3-9).
- The stage's check of the tapped nets goes by names, drivers and cell types.
  Their polarities rest on sign-off's equiv check.
- tests/regmap_test.py is written for revision 02 as the newest revision and
  was not run on the patched copy, where 10 of its 48 cases would fail on
  that assumption alone. The ECO's rebuilt check compares revision 03's
  register map views instead.
- model/selftest.py has no case of its own for the model's staged set; the
  new run checks it against the RTL.
- The planted faults patch the copy at build/eco/source, so sign-off's
  faults check needs the default build folder, as make and CI use it.
