First whole sign-off run
========================

This was the first run of ``make signoff`` on a routed fpn_corrector. The RTL was at commit 5882e5d
(MAP_FIFO_DEPTH = 8) and the layout scripts as in the working tree at 462cb3b. The flow took 3 min 51 s
from synthesis to GDS on 8 threads, and the sign-off run 23 min 15 s. The SRAMs have a typical view
only, so every slack that involves them is an estimate.

Verdict
-------

23 checks passed and six failed. The lines of the sign-off report::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 17650 pins over; worst scan_en_buf_1_9/A 0.212 ns (at most 0.08)
          fail slew/func/TT: 353 pins over; worst _3561_/A3 0.1573 ns (at most 0.08)
          fail slew/func/FF: 63 pins over; worst _3561_/A3 0.1473 ns (at most 0.08)
          fail port_buffers: 77 ports meet logic with no buffer or pad between: map_tdata[1], ...
    FAIL  slack        41 of 42 items passed
          fail setup/shift/SS: -0.007538 ns (at least 0), reg_addr[15] to u_regs.reg_rdata[31]$_SDFF_PP0_/D
    FAIL  routing      5 of 7 items passed
          fail rules/Metal_Spacing/M4: 42 ... obstruction ... pix_in_data[100] at 199.428 108.522 um
          fail rules/Metal_Spacing/M6: 8 ... core_clk and obstruction ...
    FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 199 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
          fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  record       (runs/signoff.csv does not exist yet)

Bench, coverage, mutants, gate simulation, equivalence with the synthesized netlist and with the RTL,
crossings, placement, grid, IR drop, power, LVS, clocks, constraints and goals passed. The project's
own checks passed as well: derates in both SDCs, SLVT share 5.6%, 95.1% of the clock trunk wire on M6
and M7, clock slew at every tree pin at most 44.0 ps at SS in both modes, the scan shift simulation
through all 16 chains, and the four-state check.

Figures
-------

=============================  ==============================
Figure                         Value
=============================  ==============================
setup slack, func SS           +44.7 ps
setup slack, shift SS          -7.5 ps (6 endpoints)
hold slack, FF                 +5.0 ps
clock skew / port skew         18.2 ps / 8.2 ps
static IR drop                 1.46% (10.2 mV)
power at TT, workload          98.8 mW (61.0 mW in the SRAMs)
placed cells                   88,238 (13,766 um2)
die                            245.376 x 217.080 um, 53,266 um2
utilization over the L         52.4% at the start, 58.9% routed
lines / branches covered       99.8% / 99.0%
mutants caught                 90% of all, 80% in control
=============================  ==============================

Diagnosis and fixes
-------------------

The register block has no field above bit 15, so the upper half of ``reg_wdata`` is unread. It
was listed under ``[[allow]]`` with that reason.

The slew misses at SS are spread over the whole design (most between 85 and 100 ps), and the worst
are on the scan enable tree. The flow repaired slew on estimated parasitics with no margin, and
routed extraction gives more capacitance than those estimates. The scan enable tree was left out of
repair altogether. The port buffer misses come from a flow that put no buffer at the ports. Both
belong to the layout scripts, which now repair with a slew margin at every stage and buffer every
port (runs/electrical_slew.rst).

The shift-mode setup miss comes from keeping the functional register-port budget (4 ns of input
delay) at the 5 ns shift period. The specification's port budgets bind in functional mode only, so
shift mode now gives the register port the same share of its period as functional mode.

The routing-check spacing markers lie between the pins on the inner edges of the L and the notch
blockage, and the DRC markers on M6 and V7 lie in the power grid's via stacks between the M5 and M8
straps (runs/drc_grid_notch.rst).
