Hand-off set of release 4.0 against release 3.0
================================================

The release run (runs/release_4_0.rst) built release 4.0's set with ``make handoff`` from final.def
c6ebfe81... and its runs of both grades at the release bars, and ``make compare-handoff`` compared it
with the set of release 3.0's release run (27b2c01). The comparison itself is
runs/handoff_compare_4_0.rst, written by scripts/compare_handoff.py, and the set's manifest is
runs/handoff_manifest.txt. Both sets
hold the same 25 views, and the completeness check passed on the new one. Every difference has one
of the causes below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Difference and its cause
   * - LEF, GDS
     - The box is 245.376 x 200.880 um (213.840 before) with the notch at 122.688 x 100.440 um, the
       60-row L of the plan's Release 4.0 section. 387 signal pins moved down by 0.096 to 12.960 um
       with the north edge and the notch's south edge, none moved in x, and the 132 pins of the
       south edge did not move. The VDD and VSS straps keep their x and end lower. The obstructions
       follow the new cells.
   * - netlist, SPEF
     - The three SPEF files of each set are one extraction, written once for each corner, in both
       releases. 79,023 instances against 91,348. The frozen RTL has 57,215 synthesized standard cells
       (63,885), hold cells fell with the scan order (HB1 from 5,193 to 1,547), and the setup repair
       behind the tree no longer adds buffers. Nets are renamed with them.
   * - Liberty, both grades, every corner
     - The 521 pins are the same. The arcs of scan_in[13] and scan_out[13] are timed on fabric_clk
       instead of core_clk, since chain 13 shifts on fabric_clk. reg_clk's pin capacitance rose by
       3.9 fF, because the tree's root buffer for reg_clk now sits 37 um below its pin at the
       register unit's centre and the port drives that trunk wire on M6 and M7 (release 3.0's
       root buffer was 2 um from the pin). The port budgets moved by up to 85.6 ps in setup and
       42.8 ps in hold (fabric_rst_n at FF, from 74.9 to 117.7 ps), with the cells behind each port.
       Release 3.0's models marked reg_rdata[11] as the same signal as reg_rdata[14] and scan_out[15]
       as the inverse of reg_rdata[29], and release 4.0's carry no such attribute. In both netlists
       each of these ports has its own output buffer on a net of its own, so the attribute was not
       traced to a shared net, and the chip should not rely on it in either release.
   * - port timing, aged timing
     - The new layout's paths. Every port keeps positive slack at both grades, and the smallest
       hold slack at FF is 15.5 ps (map_tdata).
   * - SDCs
     - scan_in[13] and scan_out[13] move from core_clk's scan budget to fabric_clk's in all four
       files.
   * - clock-layer report
     - The new trees: 96.9% of the trunk wire above the leaf buffers on M6 and M7, which is the
       figure that the own check judges. By clock, core_clk has 97.5%, fabric_clk 84.3% of 152 um
       and reg_clk 88.0% of 172 um, where release 3.0 had each above 90%. The short fabric_clk and
       reg_clk trees keep their stubs on M2 to M5 while their trunks shrank.
   * - spare list
     - The spares lie where the new placement put each cluster, with the same 902 gates.
   * - register map
     - The same.

The scan chains keep their ports, clocks and lengths, but the flops in each chain and their order
changed with the scan order by clock leaf, so the chip's test patterns must be made again from the
new netlist (*fpn_corrector integration notes*, Release 4.0 notice).
