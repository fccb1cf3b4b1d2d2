Electrical and shift timing: the test controls, the port buffers and the register port
=======================================================================================

The first whole sign-off run on the routed layout of 5882e5d (MAP_FIFO_DEPTH = 8) failed the electrical
check in both modes and setup in shift mode at SS. These are the lines of its report::

    fail slew/func/SS: 17650 pins over; worst scan_en_buf_1_9/A 0.212 ns (at most 0.08)
    fail slew/func/TT: 353 pins over; worst _3561_/A3 0.1573 ns (at most 0.08)
    fail slew/func/FF: 63 pins over; worst _3561_/A3 0.1473 ns (at most 0.08), _3585_/A2 0.1406 ns
    fail port_buffers: 77 ports meet logic with no buffer or pad between: map_tdata[1], map_tdata[58],
         map_tdata[5], map_tdata[62], map_tready and 72 more
    fail setup/shift/SS: -0.007538 ns (at least 0), reg_addr[15] to u_regs.reg_rdata[31]$_SDFF_PP0_/D;
         6 of 33389 endpoints miss, by 0.02771 ns in all

The shift mode showed the same slews as the functional mode.

Slew on the test controls
-------------------------

Nearly every pin over the limit sat on one of two nets. Of the 17,650 pins at SS, 16,252 were SE pins of
scan flops and 1,391 were pins of the scan enable tree. The other seven were test_mode itself and the six
cells that it drove straight from the port (_3561_, the gate in front of map_tready, and _3562_, _3585_,
_4299_, _4404_ and _4595_). The worst pins at TT and FF were the same
test_mode loads. Both nets are held constant by case analysis in the functional constraints, and the
repair leaves such nets as they are, so the scan enable tree kept the BUFx4 buffers with 24 loads each
that the stitching script gave it, and test_mode ran from its port across the die with no buffer at all.
Sign-off still holds both nets to the 80 ps limit, in either mode.

The timer also reads a constant net's slew lower than a switching one's. On the final layout the project's
own timing gives _3561_/A3 31.0 ps with the functional case analysis and 65.5 ps without it, and sign-off
reads 66.9 ps there. That is why the flow's own slew reports never showed these pins. At first every
electrical repair ran in a procedure that took the case analysis off scan_en and test_mode only while
it repaired. The flow now reads the functional constraints with both controls left free in every stage,
for the reason given under the reset ports below.

Port buffers
------------

The flow had no step that buffered the ports, so a port had a buffer only where a repair had put one. The
placement stage now buffers every input and output after the chains are stitched, so that scan_in and
scan_out are included. The command leaves out inputs under case analysis, so at first scan_en and
test_mode each got a BUFx4 at the port by hand (500 port buffers, of which 316 on inputs and 182 on
outputs). With the test controls free, the command buffers test_mode too (499 port buffers). It still
passes over scan_en, whose port drives the head of the scan enable tree, and there repair put a
BUFx12f after the port.

Slew margins
------------

Without a margin the repair stops right at 80 ps on the wire estimates. It now keeps a share of the limit
in hand: 20% after placement and after the tree, 15% on the global routes, and 10% in the ECO round on the
extracted wires. Sign-off's own extraction reads the routed slews about 4.5% above the project's, because
it sets a resistance on every via and the project's does not. On the second run, for example,
slice[0].u_slice._364_/B2 read 71.5 ps in the project's timing and 74.7 ps in sign-off's, where it was the
worst pin at SS. After detailed routing and before the ECO round, only two switching pins read over 68 ps
in the project's timing (69.3 ps). With the margins the placement repair added 16,185 buffers and 6.7% of
area, where it had added 10,739 and 4.5% with none.

Register port in shift
----------------------

The shift constraints kept the functional port budgets, so the register port had 4 ns of its 5 ns shift
period outside, and the read decode had 1 ns inside. The specification's port budgets bind in functional
mode only. In shift the register port now keeps its functional share of the period (40%, 2.0 ns of
5 ns), with the reason written in the constraints, and the sign-off configuration holds the shift entry
of reg_* to the same 2.0 ns. The pixel and map budgets stay as in functional mode, because they are under
11% of the shift period.

Reset ports in shift mode
-------------------------

The floorplan change that cleared the spacing faults at the notch (fafcd14) landed while these runs were
made. On the layout built from both, setup in shift mode at SS failed again::

    fail setup/shift/SS: -0.051415 ns (at least 0), core_rst_n to u_fill.entry_done[0]$_SDFF_PP0_/D;
         8 of 33389 endpoints miss, by 0.3916 ns in all

In test mode the reset port passes its synchronizer. This path runs from core_rst_n through the
test-mode gate _4595_ and 17 more cells of the reset and fill logic to a register's D pin, 1,030 ps
against the 1 ns bound that both constraint files set on the reset ports. In functional mode test_mode at
0 cuts the path, so the flow had never timed it. On the older floorplan it had met by 34 ps without any
repair. The flow now reads the constraints with scan_en and test_mode free in every stage, so one set of
repairs closes both modes, and timing repair sees this path under the same bound.

ECO round
---------

The routed database now goes through an ECO stage before finishing. It reads the route stage's own
extraction, repairs setup, hold at SS and FF, and slew, moves only new and resized cells, and routes
their nets again. On the first run it used the 5 ps hold margin of the earlier stages and added 1,235 hold
buffers, although hold already met by 4.6 ps at FF on those wires. Because the project's extraction and
sign-off agree on hold to within 0.1 ps, the round now uses 2 ps. It then added 413 hold buffers, because
the repair also pads ends that meet narrowly. Slew is repaired after hold in the round, since the hold
buffers load the nets they join: in the second run they took _364_/B2 from under 68 ps to 71.5 ps. In the
third run the round added 410 hold buffers and resized 100 cells, the slew repair found nothing over its
margin, and the router ended the round with 0 violations. In the last run, with the test controls free, it
added 665 hold buffers (0.2% of area) and again ended with 0 violations.

Results
-------

Sign-off's electrical, slack, clocks and routing checks (``--only``) on 5882e5d, on the first run of
these scripts (5 ps hold margin in the ECO round, slew repaired before hold), on the third (the ECO round
as it stands) and on the last, with the test controls free in the flow and the new floorplan:

========================================  ===========  =============  =============  =============
item                                      5882e5d      first run      third run      last run
========================================  ===========  =============  =============  =============
slew, pins over 80 ps at SS (each mode)   17,650       0              0              0
worst slew at SS                          212 ps       73.7 ps        66.9 ps        72.2 ps
slew, pins over at TT and FF              353 and 63   0 and 0        0 and 0        0 and 0
worst slew at TT and FF (ps)              157 and 147  52.6 and 46.2  52.5 and 46.2  49.7 and 40.4
ports without a buffer                    77           0              0              0
setup, func at SS                         +44.7 ps     +34.2 ps       +34.6 ps       +23.7 ps
setup, shift at SS                        -7.5 ps      +34.3 ps       +34.3 ps       +228.4 ps
hold, worst (FF, both modes)              +5.0 ps      +8.3 ps        +6.8 ps        +6.3 ps
hold buffers of the ECO round             none         1,235          410            665
router violations after detailed routing  0            0              0              0
spacing faults at the notch               50           79             79             0
========================================  ===========  =============  =============  =============

Functional setup at SS lost 10 ps with the port buffers, because the worst path starts at pix_in_valid
through its buffer, and another 11 ps in the last run, where both the floorplan and the constraints that
the repairs see had changed. The clock checks
passed in every run (clock slew at TT 27.5 ps on the last). The spacing faults at the notch belong to
the floorplan and were cleared by its own change, not by these.

Open and unchecked
------------------

Only the electrical, slack, clocks and routing checks of sign-off were run on the new layouts. Besides
them, the placed netlist of the first run, with its port buffers, was proved equal to the RTL, and the
scan shift simulation passed on the final netlist of the third run (16 chains). DRC, LVS, equivalence of
the routed netlist and the project's other checks were not run. The second and third runs started from
the routed database of the first, since only the ECO round had changed. Every slack here is an
estimate, since the SRAMs have a typical view only.
