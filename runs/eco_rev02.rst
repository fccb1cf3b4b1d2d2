=======================================
Revision 02 ECO on release 1.1's layout
=======================================

Revision 02 changes the missing-map rule in frame control and the ID value
(*fpn_corrector interface*, Revisions). It was made as an ECO on release 1.1's
final database, which make still rebuilds byte for byte from the released
RTL and scripts. eco/layout.tcl adds the cells, places them in free sites
beside their pins with every base cell locked, routes only the nets whose
pins changed, and runs the ECO stage's repairs with every other base cell and
net dont_touch (*fpn_corrector plan*, Revision 02 ECO). Each trial below ran
the whole script in a scratch folder on the same base, in about three minutes
at 8 threads.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Trial
     - Cells added
     - Result
   * - 1: event term from the D input of active_correct_en, which holds
       correct_en_now ORed with the core reset
     - 10
     - Setup -14.4 ps at SS on missing_count[31]. The D input arrives at
       829 ps, behind the reset's fan-out and the switch logic, and the
       count's carry chain follows. Dropped.
   * - 2: event term from the four registers' own outputs, slew repair at
       the routed margin (19%)
     - 24
     - 12 buffers, in chains of four BUFx2 behind the SDFHx1 outputs of
       pending_ctrl[0] and active_correct_en and on the decode's long
       wires. The repair at 19% on extracted wires also took base nets in
       the 17 to 19% band that the ECO had touched. Over the goal of 20.
       In this trial check_placement found two restored fillers
       overlapping. The cause was not found, and the script's
       check_placement has passed in every later run.
   * - 3: as trial 2, at the margin for extracted wires (17%), which the
       ECO stage also uses on its own extraction
     - 22
     - 10 buffers, the same chains. Over the goal.
   * - 4: registers read at the buffers and inverters beside frame control
       (each copy checked for its polarity), each group placed at the
       middle of its own base pins, OR4x2 in the decode
     - 13
     - 1 buffer on the decode's wire to the register block. Frozen check
       8 of 8, goals met (13 added, 0 moved, 38 rerouted). The whole
       sign-off run with --record on this layout (commit 54a020b) gave
       SIGNOFF PASS, 31 passed. The ID decode then set the register port's
       hold: its slack at FF was 46.2 ps against 56.6 ps on release 1.1's
       worst path from reg_addr (the commit register), and the worst hold
       constraint of reg_addr in the FF timing model read +36.4 ps against
       release 1.1's +28.6 ps. That model came from the hand-off's own
       extraction and release 1.1's from sign-off's, so the two are not
       like for like (release_1_2.rst, the run at 3c79fb1).
   * - 5: as trial 4, with the decode padded to release 1.1's worst hold
       from reg_addr at FF, which the script measures on the base
     - 14
     - One HB1 on the decode's stem. The commit register's path is the
       port's worst again (55.4 ps at FF by the project's own timing). This is the
       release. In the FF timing model of the release 1.2 run, on
       sign-off's parasitics as release 1.1's, the worst hold constraint of
       reg_addr is +30.3 ps against +28.6 ps (reg_addr[4] in both).

Trial 1's path, from the project's own timing after the edit and route (SS, ps)::

   rebuffer94857/Y (INVx2_ASAP7_75t_R)       748.2
   u_frame_ctrl._1669_/Y (AO221x1_ASAP7_75t_R) 828.9   D of active_correct_en
   eco_missing_event_n/Y (NAND2x1_ASAP7_75t_R) 883.8
   u_frame_ctrl.missing_count[31]/D          1172.3   required 1157.8, slack -14.4

The script stops when the base is not the one it was written for. Run on
release 1.0's final database, it ended at its first check with
``ECO: u_frame_ctrl._1131_ is OR4x1_ASAP7_75t_R, expected NOR2*`` (exit 1).

Result
======

The release runs (release_1_2.rst) made the layout of trial 5 from a clean
checkout, and it is byte-identical to the one in the main build folder. The
frozen check of the ECO's sign-off run compared it with release 1.1's final
DEF as that run rebuilt it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Result
     - Goal (from the plan)
   * - cells_added
     - 14
     - at most 20
   * - cells_removed, cells_resized
     - 0, 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 39
     - at most 45
   * - ports, pins, pin_order, outline, placement, clock_tree, M8, M9
     - 0 changes each
     - kept

The 14 cells are the 12 gates of the plan, one BUFx3 that slew repair put on
the decode's 38 um wire from the address pins to the register block, and one
HB1 that pads the decode's hold. 37 nets were routed again on purpose (14
new, 16 address nets that feed the decode, 4 register copies, the inverted
map_missing and the two old D nets of reg_rdata), and the router rerouted
two neighbours as well (``u_regs._0056_`` and ``u_regs._0174_``). The 1,722 fillers
near the new cells were taken out, 1,674 went back with their names, and 7
new ``FILLER_ECO_`` cells close the gaps.

Worst paths through the new cells, on the sign-off run's extraction (``make
eco-paths``, the project's own timing with the sign-off SDC and derates, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - into MISSING_COUNT (core_clk)
     - +231.1
     - +126.5
     - +554.6
     - +64.2
   * - into event_flags[3] (core_clk)
     - 
     - +101.3
     - 
     - +53.4
   * - reg_addr into reg_rdata[1:0] (reg_clk)
     - +4,990.1
     - +139.3
     - +5,496.9
     - +61.5

The core_clk paths end at the count's and the flag's D inputs. Synthesis of
the patched RTL does not gate the counter's clock either (878 gates, as in
release 1.1), so no new path ends at a clock gate's enable. Sign-off's worst
paths of the ECO's layout are those of release 1.1 (setup +41.2 ps at SS,
hold +12.7 ps at FF), and no path through a new cell is among them.

Synthesis of the patched RTL gives 61,407 cells in sign-off's count, against
61,471 for release 1.1; frame control grows by 48 cells, and synthesis
chooses differently by a few cells elsewhere. Sign-off proves the ECO's
netlist equal to that synthesis (equiv) and to the patched RTL (rtl).

What a metal-only version would have needed is in *fpn_corrector plan*,
Revision 02 ECO: spare gates beside frame control and the register block,
which release 1.1 does not have.

Not checked: the ECO's own timing was judged at SS and FF only, as the
sign-off is; the view comparison with release 1.1 (``make compare-handoff``)
reads Liberty tables by interpolation; and the two rerouted neighbours were
found by comparing the DEFs' net sections with a scratch script.
