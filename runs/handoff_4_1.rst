Hand-off set of release 4.1 against release 4.0
================================================

The first release run at 6d17564 (runs/release_4_1.rst) built release 4.1's set with ``make
handoff`` from final.def 13442775... and its runs of both grades at the release bars, and ``make
compare-handoff`` compared it with the set of release 4.0's release run (f626391). The comparison
itself is runs/handoff_compare_4_1.rst, written by scripts/compare_handoff.py. The release run at
81d4554 built the set again from the same final.def; its manifest is runs/handoff_manifest.txt, and
against the first set's manifest every view has the same checksum but the GDS and SPEF files, which
have the same sizes. Two builds of those files from this final.def at 81d4554 differ only in the
writers' date stamps, which the comparison leaves out, so the comparison was not made again (run
record Release 4.1 at 81d4554, Hand-off). Both sets hold the same 25 views, and the completeness check passed on the
new one. The LEF, the four SDCs and the register map are the same. Every other difference has one of
the causes below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Difference and its cause
   * - LEF
     - The same: size, 521 pins and obstructions. The outline, pins and supply straps did not move.
   * - GDS
     - The new placement and routing (122,928,606 bytes against 122,775,416). Placement changed with
       the 39 driver buffers on long nets, and with it the tree, the repairs and the routes. Every
       clock trunk now keeps to M6 and M7.
   * - netlist, SPEF
     - 79,027 instances against 79,023. By name: 39 driver buffers (long_drive*) added, clock
       buffers from 779 to 796, hold cells from 2,319 to 2,249 and slew buffers from 10,985 to
       11,003, with the cells that the repairs sized or gave another Vt (2,831). The three SPEF files
       of each set are one extraction, written once for each corner. The largest change of a common
       net is slice 2's gated clock (slice[2].u_slice._189_, 0.41 to 15.45 fF): in release 4.0 the
       slice's clock gate drove one BUFx24 beside it, and in release 4.1 the tree builder has it
       drive its three level-2 buffers over the trunk on M6 and M7.
   * - Liberty, both grades, every corner
     - The same 521 pins and 1,016 arcs, with new values from the new paths. pix_in_data[14]'s pin
       capacitance fell from 2.87 to 0.63 fF at FF, because its input buffer now stands nearer the
       pin. Six output buffers of pix_out_data went from LVT to RVT and one from RVT to LVT (BUFx2)
       in the repairs. Their transition at the table's largest load (92 fF) moved by up to 134 ps at
       SS (pix_out_data[103], 571 to 705 ps). At the SDC's output load of 4 fF it is about 35 ps,
       against 29 ps. Input budgets moved by up to 35.7 ps in setup (pix_in_valid, 106.7 to 71.0 ps, now
       easier) and 10.2 ps in hold (pix_in_frame_start, 93.9 to 104.1 ps at FF), and output delays
       by up to 17.2 ps (reg_ack at SS), with the cells behind each port. The smallest output delay
       at FF fell by 0.7 ps at most.
   * - port timing, aged timing
     - The new layout's paths. Every port keeps positive slack at both grades, and the smallest
       hold slack at FF is 13.7 ps (map_tdata).
   * - clock-layer report
     - Each clock now has a verdict line. core_clk has 99.3%, fabric_clk 98.3% and reg_clk 99.3% of
       their trunk wire on M6 and M7 (97.5%, 84.3% and 88.0% in release 4.0), 99.3% of 6,404 um in
       all.
   * - spare list
     - The same 902 gates, placed where the new placement put each cluster (856 lines differ).

The scan chains keep their ports, clocks and lengths, but the order by clock leaf follows the new
tree: 4,311 of the 14,426 scan hops join other flops than in release 4.0. The chip's test patterns
must be made again from release 4.1's netlist.
