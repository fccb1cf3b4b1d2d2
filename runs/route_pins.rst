Routing: port pins on their tracks and clear of the notch
=========================================================

These runs took the full netlist with MAP_FIFO_DEPTH = 12 (73,017 cells and 17,043 registers from
synthesis) from the floorplan through the clock tree to detailed routing, with the functional
constraints. The first of them, with the scripts as they were, ended with 865 router violations after 21
rounds. All but eight sat on the block's ports, and the rest on one pin of two map banks. The report
showed four causes::

    violation type: RightWayOnGridOnly
        srcs: net:scan_en
        bbox = (0.0000, 5.7770) - (0.0840, 5.8010) on Layer M4
    violation type: Short
        srcs: net:core_clk obstruction:
        bbox = (125.7110, 111.7680) - (125.7130, 111.7920) on Layer M4
    violation type: Metal Spacing
        srcs: net:pix_in_frame_start obstruction:
        bbox = (127.2370, 108.5040) - (127.3550, 108.5400) on Layer M4
    violation type: Short
        srcs: net:u_store._0509_ inst:u_store.bank\[0\].u_sram.u_ram
        bbox = (20.3040, 172.9440) - (20.3770, 172.9680) on Layer M4

==========================================================  ==========================  ==========
cause                                                       types                       violations
==========================================================  ==========================  ==========
pins between the M4 and M5 tracks, on every edge            RightWayOnGridOnly          506
pins on the inner edges touching the notch obstruction      Short, end-of-line spacing  268
wires to the horizontal inner edge beside that obstruction  Metal Spacing               83
rd_out[0] of banks 0 and 4, above an abutted bank           Short, Metal Spacing        8
==========================================================  ==========================  ==========

Causes and fixes
----------------

The pins were spread evenly along their edges, so their centres fell anywhere between tracks. The kit
allows wires on M4 and M5 only on their tracks, and the router cannot enter a pin that lies off them. Each
pin is now centred on the nearest free track of its layer, with a free track on either side.

The polygon floorplan lays an obstruction over the notch on every layer, flush with the inner edges. The
flow's own routing blockage, two M4 pitches beyond the edges, was added on top of it and never took its
place. Every pin on the inner edges touched that obstruction, a short and an end-of-line fault each, and
the router counted them as fixed faults that no wire mends. It is now removed on the routing layers, so
the flow's blockage is the only one there. On the same tree, removing it cleared all 268 faults, and a gap
of two or three pitches gave the same result. The routed layout still has no wire, pin or cell in the
notch.

The two banks of a column were abutted. rd_out[0] lies 48 nm above the lower edge of a bank, and the bank
below is an obstruction that needs 72 nm of spacing, so the router found no clean way into that pin. The
banks of a column now stand 0.096 um apart. A control run with every other fix and no gap left exactly
these eight faults, and its extraction stopped on the two shorts.

With the pins fixed, global routing still ended with two gcell edges on M6 one track over the derated
capacity, at y = 93 um in the south-east half, where the grid's M5 to M8 via stacks cross clock nets of
lanes 6 and 7. Derating M6 and M7 by 0.05 to 0.3 left the same two edges. M6 and M7 hold no pins, and the
via stacks already count as blockages, so these two layers now keep their whole capacity, while M2 to M5
keep 0.25 for pin access. The routing stage now stops before detailed routing if the congestion report
has an entry.

At that point hold at FF was +2.4 ps on the extracted routes and -2.6 ps on the global-route estimate.
Hold is now repaired once more on the global routes, with the 5 ps margin of the tree stage, which added
1,620 hold buffers (139 um2).

Results
-------

===========================================  ========  =========  =========  =========  =========
run                                          before    tracks,    notch      M6, M7     hold on
                                                       bank gap   cleared    full       global
                                                                             capacity   routes
===========================================  ========  =========  =========  =========  =========
global route overflow (gcell edges)          0         0          2          0          0
detailed route violations                    865       268        0          0          0
setup, core_clk at SS (ps)                   n/a       n/a        n/a        +19.2      +19.7
hold, worst at FF (ps)                       n/a       n/a        n/a        +2.4       +5.3
===========================================  ========  =========  =========  =========  =========

The second run had the blockage three pitches off the edges, and the routing stage reported timing at SS
only before the fourth.

Final run
---------

Once the RTL had changed to MAP_FIFO_DEPTH = 8, it was built (70,776 cells and 16,275 registers from
synthesis) with the committed scripts, from synthesis to detailed routing. Global routing ended without
overflow before and after the hold repair (1,574 hold buffers), and detailed routing with 0 violations.
These figures come after detailed routing, on parasitics extracted with the kit's rules:

==========  ==========  =========  ==========  =========
clock       setup SS    hold SS    setup FF    hold FF
==========  ==========  =========  ==========  =========
core_clk    +33.2 ps    +20.1 ps   +269.4 ps   +6.2 ps
fabric_clk  +331.0 ps   +25.1 ps   +491.4 ps   +5.3 ps
reg_clk     +4.98 ns    +35.1 ps   +5.50 ns    +8.2 ps
==========  ==========  =========  ==========  =========

TNS is 0 at both corners. The die is 245.376 by 217.080 um. The layout holds 88,238 standard cells, 5,870
taps and end caps and the ten macros, with 5.6% SLVT cells. Utilization over the L is 58.9% (north-west
74.2%, south-west 58.7%, south-east 43.4%). The routes are 469,891 um long with 810,407 vias, and 95.1%
of the clock wire above the leaf buffers lies on M6 and M7. The floorplan check passes on the placed and
on the routed DEF, and all 519 signal pins sit on their tracks.

Scan chains
-----------

The sixteen chains hold 1,065 or 1,066 flops on core_clk (fourteen chains), 1,048 on fabric_clk and 264 on
reg_clk. The reg_clk chain is short because its domain has only 264 scan flops, and a chain must not mix
clock domains. Any other split of sixteen chains over the three domains makes the longest chain longer.
The longest is 5.1% above the even share of 1,015.

Not checked
-----------

Every slack here is an estimate, since the SRAMs have a typical view only, and sign-off extracts and times
on its own. Only the functional mode was timed. The finishing stage, the GDS, the sign-off run, the clock
slew check and equivalence of the routed netlist were not run. In the final comparison run the router
left three rings of wire on M1 (leaf nets of core_clk and of a tracker clock gate), which it does not
count as violations. The final run has none, but nothing in the flow opens them.
