Release 1.1 at 9fae2c9
======================

Release 1.1 is the layout, sign-off and hand-off set that ``make release THREADS=8`` built from a
clean checkout of commit 9fae2c9 with an empty build folder. It has the RTL, function, frequency,
outline and grade of release 1.0 and less power. The target runs ``make gds``, then ``signoff run
signoff/fpn_corrector.toml --release``, the project's own checks and ``make handoff``. It took
31 min 0 s on 8 threads:

==========================================  ============
Step                                        Time
==========================================  ============
kit copies and synthesis                    44 s
layout stages                               1 min 57 s
GDS merge and register map                  1 min 17 s
whole sign-off run at the release bars      24 min 28 s
own checks and hand-off set                 2 min 34 s
==========================================  ============

The changes since release 1.0 are in power_recovery.rst, with the runs that decided them. The
record file (signoff.csv) was renewed from the whole run at 2c831e1, which gave ``SIGNOFF PASS
fpn_corrector: 30 passed; not applicable: frozen, antenna, levels, record``. Two changes followed
it: each SRAM's clock buffer now stands beside the nearest register or gate of its leaf, and the
ECO stage repairs slew once more on its own extraction. They moved setup from +38.3 to +41.2 ps,
hold at FF from +13.3 to +12.7 ps, power from 89.07 to 89.08 mW and the worst data slew from 75.0
to 66.7 ps, all inside the record's bounds. The final.def of this run is byte-identical to the one
that the main build folder made from the same commit.

Verdict
-------

The last line of the report was ``SIGNOFF PASS fpn_corrector: 31 passed; not applicable:
frozen, antenna, levels``, with the release bars on. The check lines, without their times::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       17 of 17 items passed

Goals, rebuilt views, planted faults and the record::

    goals bench_pixels_per_cycle   8 (at least 8)
    goals bench_max_latency_cycles 9 (at most 12)
    goals die_area_um2             53266 (at most 53266)
    rebuilt doc/regmap/fpn_corrector_regs.csv   equals build/regmap/fpn_corrector_regs.csv
    rebuilt doc/regmap/fpn_corrector_regs.h     equals build/regmap/fpn_corrector_regs.h
    rebuilt tests/cases/config/control.txt      equals build/cases/config/control.txt
    faults fifo_pointer_without_reset   the command exited with 2 and printed 'XCHECK FAIL'
    faults regmap_field_read_only       caught by bench:run/test=config: BENCH FAIL ... read 0004 gave 00000007, expected 00000003
    record power_mw        89.076, recorded as 89.072 (within 1.78)
    record setup_slack_ns  0.041152, recorded as 0.038282 (within 0.02)
    record hold_slack_ns   0.012736, recorded as 0.013258 (within 0.02)
    record cell_area_um2   13092, recorded as 13079 (within 262)
    record wire_length_um  4.1314e+05, recorded as 4.1275e+05 (within 8.26e+03)

The project's own checks all passed::

    PASS derates and transitions in constraints/func.sdc
    PASS derates and transitions in constraints/shift.sdc
    L               37970.5    10619.4      8426.9    50.2   (utilization over the L at placement start)
    L               37970.5    13263.0      8426.9    57.1   (routed)
    PASS SLVT share 8.6% of 85471 cells, limit 32% (SLVT 7360, LVT 13519, RVT 64592)
    PASS clock trunk layers 98.1% of 6425 um on M6 and M7, at least 90%
         func  ss: 19723 pins, worst 45.9 ps at u_store.bank[4].u_sram.u_ram/clk
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    SCAN SHIFT PASS 16 chains, longest 1066 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known
    PASS hand-off views in build/handoff: 16 expected views and reports present and not empty

Figures
-------

=======================================  ===============================  ===============================
Figure                                   Release 1.1                      Release 1.0
=======================================  ===============================  ===============================
power at TT on the workload              89.1 mW                          98.7 mW
of which SRAMs                           60.9 mW                          61.0 mW
setup slack, func SS / TT / FF           +41.2 / +184.7 / +254.8 ps       +23.6 / +164.2 / +245.6 ps
setup slack, shift SS                    +197.2 ps                        +228.0 ps
setup at SS without ageing (own)         +87.9 ps func, +230.4 ps shift   +48.4 ps func, +262.8 ps shift
hold slack, func SS / TT / FF            +29.2 / +20.2 / +12.7 ps         +29.2 / +19.7 / +13.3 ps
worst data slew at SS                    66.7 ps                          71.2 ps
worst clock tree slew at SS (own)        45.9 ps                          45.5 ps
clock skew / port skew / latency at SS   25.8 / 9.3 / 229.8 ps            25.8 / 14.0 / 220.6 ps
static IR drop                           1.15% (8.1 mV)                   1.16% (8.1 mV)
synthesized / placed cells               61,471 / 85,471                  70,766 / 97,522
clock gates                              878                              17
slew repair / hold cells                 11,454 / 6,550                   16,222 / 7,522
cell area                                13,092 um2                       14,394 um2
utilization over the L, start / routed   50.2% / 57.1%                    52.4% / 60.6%
wire length / vias                       413,144 um / 707,659             470,739 um / 841,328
router violations / DRC beyond stock     0 / 0                            0 / 0
lines / branches covered                 99.8% / 99.0%                    99.8% / 99.0%
mutants caught                           28 of 30, 17 of 20 in control    28 of 30, 17 of 20 in control
=======================================  ===============================  ===============================

The setup slack without the ageing share comes from the project's own timing on the run's SS
extraction (the aged timing report of the hand-off set), not from sign-off. The worst func setup
path at SS is now inside the lane's gain product (gain_s6 to product_low_s7), and the pixel valid
input into the slice clock gates has +62.2 ps at SS by the project's own timing, the worst path at
TT and FF. The worst hold paths at FF are register-to-register hops in the map store, 12.7 to
13.3 ps.

Power by class
--------------

Both breakdowns come from scripts/power_breakdown.py on each release run's power list
(power_breakdown_1_0.rst and power_breakdown_1_1.rst). clock_gates_1_1.tsv lists every gate of
release 1.1 with its flops and its open share on the workload.

=========================  ===========  ===========
Class (mW)                 Release 1.0  Release 1.1
=========================  ===========  ===========
flip-flops                 21.345       13.369
clock gates                0.115        1.683
clock tree buffers         8.870        6.898
slew repair buffers        2.835        2.025
hold cells                 0.639        0.263
inverters                  0.959        1.132
other logic and buffers    2.961        2.759
SRAMs                      60.969       60.945
total                      98.692       89.076
=========================  ===========  ===========

Outside the SRAMs the logic draws 28.1 mW against 37.7 mW. 15,286 of the 16,275 flops sit behind a
gate, and 620 of the 878 gates are open less than 10% of the workload (the decoders' queue words and
values, the FIFO entries). The eight slice gates are still open 92.8% of it, so the lanes' pipeline
registers (4.6 mW) are the largest share left.

Not checked here
----------------

The DRC deck ran on 110 of the die's 550 windows (the sign-off tool's rule for large dies). The rtl
check proved 49,043 of 49,871 compare points and covered the other 828, the decoders' bit positions
among them, with 20,000 random cycles. The SRAMs have a typical view only, so every slack and power
figure through them is an estimate. The clock slew check reads the SS parasitics for every corner.
The views were not loaded into a chip-level run. Five mutants still survive (mutant_survivors.rst).
No new-user trial was run for this release; the CI run of .ci/run in a fresh clone is the only
other build of it.
