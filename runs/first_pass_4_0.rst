Release 4.0 first full pass
===========================

The frozen RTL of release 4.0 (fc79cf9) was laid out in the 60-row L with
``make gds THREADS=8`` in the main build folder (scan chains, clock tree,
routing, the ECO round and the GDS, 3 min 31 s), and each configuration was
judged by a whole ``signoff run`` with ``--record`` at 8 threads, one after
the other, then by the project's own checks of each grade. The first layout
failed crossings at 1.0 GHz. The scan chains were then fixed by clock and
the constraints corrected (d776911), and the layout was built again. That
second layout is the first full pass, and both grades signed off on it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - First layout (f622803)
     - Second layout (6208f2f)
   * - band, die box, starting utilization
     - 60 rows, 245.376 x 200.880 um, 52.32% and 52.01% without spares
     - the same
   * - final.def
     - 563e6768...6bc4b87
     - 1a9d1b31...4ded6bee5c
   * - synthesized cells (sign-off's count), placed cells
     - 57,215, 81,858
     - 57,215, 82,147
   * - 1.0 GHz whole run
     - SIGNOFF FAIL, 34 min 15 s: 29 passed; failed crossings
     - SIGNOFF PASS, 33 min 27 s: 30 passed
   * - 1.1 GHz whole run
     - not run
     - SIGNOFF PASS, 30 min 27 s: 29 passed
   * - own checks, both grades
     - not run
     - every one passed

**Crossings (first layout).** The core domain lost 2,576 flops, so the
stitching, which gave each further chain to the domain with the longest
chains, gave the fabric domain a second chain. Chain 13 then held
fabric_clk flops while the mode constraints still timed scan_in[13] and
scan_out[13] on core_clk:

::

    FAIL  crossings    9 of 10 items passed, 382 s
            fail qualified/u_fill.u_fifo.storage*: scan_out[13] takes u_fill.u_fifo.storage with no
            select, enable or clock gate that follows from a listed synchroniser out of fabric_clk
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: ..., scan_in[13], scan_out[13]

The settings now fix the chains of each clock (core 13, fabric 2, reg 1),
the stitching refuses any other split, and the four mode constraints time
chain 13 on fabric_clk. With 14 core chains of 938 flops the fabric chain
would hold all 1,048 of its flops, 11% above the even share of the domains
that fill a chain, so the two fabric chains were kept. The floorplan check
had also failed on that layout (longest chain 1,010 against 10% over an
even share of 903), because its share counted the reg_clk chain of 265
flops, which the plan exempts as too small to fill a chain. The check now
leaves such a domain out. Chain 13 shifts on fabric_clk, which changes the
test interface (*fpn_corrector integration notes*, Release 4.0 notice).

Figures
-------

From the whole runs on the second layout (func and shift, each at SS, TT
and FF), slacks in ps. Both grades judge the same final.def.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
     - Release 3.0, 1.0 / 1.1 GHz
   * - setup, func SS / TT / FF
     - +130.8 / +310.0 / +353.6
     - +39.8 / +219.0 / +262.6
     - +124.0 / +33.0 at SS
   * - setup, shift SS / TT / FF
     - +271.9 / +474.3 / +581.6
     - +180.9 / +383.3 / +490.6
     - +238.2 / +147.2 at SS
   * - hold, func SS / TT / FF
     - +29.1 / +19.3 / +13.2
     - the same
     - +29.0 / +20.5 / +13.1
   * - worst data slew at SS
     - 68.9 ps (slice[1] raw_s0[8]/D)
     - the same
     - 66.2 ps
   * - clock tree pins at SS (own check)
     - 47.8 ps (clkbuf_sram96946/A)
     - the same
     - 46.5 ps
   * - power at TT on the workload
     - 88.17 mW (60.92 mW in the SRAMs)
     - 96.60 mW (66.84 mW in the SRAMs)
     - 90.56 / 99.20 mW
   * - IR drop, VDD / VSS
     - 1.09% / 1.04%
     - 1.19% / 1.14%
     - 1.09% / 1.13%, 1.20% / 1.24%
   * - SLVT share, clock wire on M6 and M7
     - 15.1%, 95.3%
     - the same layout
     - 9.1%, 97.0%
   * - placed cells, placed standard-cell area
     - 82,147, 12,144.8 um2
     - the same
     - 85,531, 13,524.1 um2
   * - utilization over the L, start and routed
     - 52.32%, 59.14%
     - the same
     - 52.34%, 59.2%
   * - die box
     - 49,291.1 um2
     - the same
     - 52,471.2 um2
   * - coverage, mutants (1.0 GHz bench)
     - 99.78% / 98.96%, 27 of 30 and 17 of 20
     - bench 17 of 17 on the grade's cases
     - 99.78% / 99.00%, 28 of 30 and 17 of 20

The planted faults were caught 5 of 5, gate-level simulation passed 24 of 24
runs and the bench measured latency 10 and 8 pixels a cycle in both grades.

Pictures
--------

``make picture`` drew both pictures from the second layout's final.def
(1a9d1b31...4ded6bee5c), the placed cells by unit and the routed wires by
layer.

.. image:: fpn_corrector_4_0_first_pass.png

.. image:: fpn_corrector_4_0_first_pass_routed.png

Worst paths by class
--------------------

The project's own timing on the 1.0 GHz run's SS extraction (``make
path-classes STAGE=final SPEF_FILE=... SDC_FILE=...``, the same extraction for
both constraint sets), slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Class
     - 1.0 GHz
     - 1.1 GHz
     - Worst path (1.1 GHz)
   * - gain product
     - +130.6
     - +39.6
     - slice[7] part1_s7[0] to product_low_s8[26]
   * - lane, other
     - +138.8
     - +47.8
     - slice[6] gain_s6[8] to part2_s7[21]
   * - dark scale
     - +143.9
     - +52.9
     - pending_tdouble[14] to u_scale.work[0]
   * - decode loop
     - +146.9
     - +55.9
     - slice[7] gain decoder bit_position[5] to requests_open[2]
   * - tracker
     - +158.3
     - +67.3
     - cfg_track_shift[2] to u_tracker0 target_s4[20]
   * - slice gates (any)
     - +162.2
     - +71.2
     - slice[7] gain decoder bit_position[5] to its clock gate's enable
   * - frame control
     - +175.9
     - +84.9
     - s0_frame_start to frame_count[31]
   * - map FIFO
     - +190.6
     - +99.6
     - slice[6] dark decoder code_zeros[0] to dark FIFO slot[2][7]
   * - map fill
     - +207.2
     - +116.2
     - release_pointer[2] to free_groups[6]
   * - output ports
     - +233.4
     - +142.4
     - slice[6] pix_out[15] to pix_out_data[111]
   * - map store
     - +293.1
     - +202.1
     - write_pair_valid[3] to bank 6 SRAM addr_in[1]

The decode loop closes in one cycle with +55.9 ps at 909 ps, against +34.3
ps in release 3.0. Its worst path now ends at requests_open through the early
read (bit_position, length add, drop_next, issue). At placement the classes
were all positive at 909 ps, the worst +44.9 ps (gain product), the decode
loop +61.0 ps and the map FIFO +45.8 ps, against the target of no worse than
-45 ps.

Against the release bars
------------------------

Both grades meet setup (+130.8 and +39.8 ps against +20), hold at FF (+13.2
against +12), clock tree pins (47.8 against 50 ps), SLVT, clock wire, IR
drop, power (88.17 mW against release 3.0's 90.56 mW and the 94.9 mW bar)
and throughput. The data slew misses release 1.1's bar of 66.7 ps: 68.9 ps
at SS on the D pin of slice 1's input register raw_s0[8], under the
specification's 80 ps. Part two of the release takes it up with the slew
margins at placement, which the area records show as the largest class of
added buffers.

The setup repair after the clock tree found three endpoints at -20.4 ps on
estimated wires and then resized 51,165 cells and inserted 8,367 buffers,
where release 3.0's inserted 6 (runs/area_4_0.rst). The placed standard-cell
area still fell by 10.2% (12,144.8 against 13,524.1 um2), and the repair's
cause was not traced in this pass.

Not checked
-----------

The hand-off set was not built. The power figure is the routed layout's on
the workload, not a placed estimate, and the SRAMs still rest on their
typical-only views. ``make gds`` was run in the main build folder only, not
from a clean checkout.
