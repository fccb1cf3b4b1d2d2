Placement: first full netlist
=============================

These runs placed the full RTL for the first time. The netlist came from a synthesis run at the slow
corner made by hand (71,165 cells, 16,263 registers), because the project's synthesis script was not
there yet, and the constraints were a minimal set: the three clocks, 30 ps setup uncertainty, the 1.11
late cell derate, the pixel and map port delays and case analysis on scan_en and test_mode. The SRAMs
have a typical view only, so every slack here is an estimate.

The floorplan sized the L to a die of 291.2 by 183.6 um from 11,347 um2 of cells (flops counted as scan
flops) and 8,427 um2 of macros. After the scan swap (16,223 flops, 28 synchronizer flops kept) the
utilization over the L was 52.4%.

Setup after placement
---------------------

With design repair alone after stitching, core_clk ended at -64 ps::

    u_tracker1.write_data[86]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.34  992.76  -64.42 (VIOLATED)
    u_tracker1.low_word[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.61  992.23  -63.62 (VIOLATED)

The worst path starts at u_tracker1.primed_s5, which selects all 128 bits of the tracker's write word
through four levels of slew buffers, and then runs 22 cells of update arithmetic. It is a logic path, with
no long wire in it. A setup repair after legalization, followed by a second legalization, was added to the
placement stage.

The floorplan check then failed on two of the sixteen chains::

    FAIL scan chains: 4 fault(s) (14 chains, 264 to 1066 flops)
         chain 10 does not run from scan_in[10] to scan_out[10]

The repair had put up to nine buffers and inverters between a chain's last flop and its scan_out port,
and the check walked forward only eight levels. It now walks each chain backwards from its scan_out port
through single drivers.

Placer buffering
----------------

Timing-driven global placement also buffers and sizes on its own. On this netlist it added 24,331
buffers (+14% cell area) that the repairs after stitching removed or replaced, for the same slack. The
placer now weights nets by slack but leaves the netlist to the later repairs.

=====================================  ==============  ==============  ==============
placement                              repair design   + setup repair  no placer
                                       only                            buffering
=====================================  ==============  ==============  ==============
core_clk WNS (ps)                      -64.4           +44.9           +44.9
TNS (ns)                               -2.15           0               0
fabric_clk WNS (ps)                    +304            +302            +230
cells after placement                  not counted     102,338         94,696
cell area (um2)                        13,385          13,851          13,701
utilization over the L                 57.3%           58.5%           58.1%
north-west / south-west / south-east   71 / 55 / 46%   72 / 56 / 47%   75 / 59 / 41%
SLVT share                             not counted     5.3%            5.0%
global placement overflow              0.099           0.099           0.100
tracks over 115% (routability check)   39              17              2
=====================================  ==============  ==============  ==============

The sixteen chains hold 1,065 or 1,066 flops each on core_clk (fourteen chains), 1,047 on fabric_clk and
264 on reg_clk. The longest is 5% above an even share. scan_en drives a tree of 708 buffers in three
levels.

Open points
-----------

The north-west quarter ends at 75%, above the plan's 60%, since the placer pulls part of the decoders up to
the banks, and the east end of the south-east quarter is nearly empty. The routability check passes, so
the quarter was not widened. Clock tree, routing, hold, the real constraints and the early sign-off run
were not part of these runs.
