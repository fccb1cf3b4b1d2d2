Release 2.1 at ed8d13d
======================

Release 2.1 is revision 03 of the block (TRACK_RESTART acts once, ID
0x4650_4E03), made as a metal-only ECO with the spare gates on release 2.0's
layout (eco_rev03.rst). ``make release THREADS=8`` built it from a clean
checkout of commit ed8d13d with an empty build folder. The target builds
release 2.0's layout, the ECO's patched copy, its synthesis and the rewired
layout, signs off release 2.0 with signoff/fpn_corrector.toml and the ECO
with signoff/fpn_corrector_rev03.toml, both at the release bars, runs the
project's own checks on each layout and builds the hand-off set from the
ECO's layout. It took 69 min 43 s on 8 threads, times read from the files'
dates:

==================================================  ============
Step                                                Time
==================================================  ============
kit copies and synthesis                            49 s
layout stages                                       2 min 19 s
GDS merge and register map                          1 min 30 s
ECO copy and cases, its synthesis, layout and GDS   2 min 34 s
release 2.0 sign-off at the release bars            28 min 33 s
release 2.0's own checks                            2 min 9 s
ECO sign-off at the release bars                    27 min 42 s
ECO's own checks and hand-off set                   4 min 7 s
==================================================  ============

Release 2.0's final.def came out as 88df689a...86eaaa, byte for byte the one
of the release 2.0 run at 233d3d7, and the ECO's as 1912f95c...e7a6bc, the one
that the ECO's whole run with ``--record`` judged in the main build folder.
The build folder held 10 GB at the end.

Verdicts
--------

``SIGNOFF PASS fpn_corrector: 31 passed; not applicable: frozen, antenna,
levels``, with goals 3 of 3, faults 3 of 3, rebuilt 3 of 3 and record 17 of
17, as in release 2.0.

``SIGNOFF PASS fpn_corrector-rev03: 32 passed; not applicable: antenna,
levels``. The check lines, without their times::

    PASS  rebuilt      2 of 2 items passed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  frozen       17 of 17 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       17 of 17 items passed

The ECO's frozen table, goals, planted faults and rebuilt views::

    frozen   base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes each
    frozen   layer/M5 ... layer/M9, layer/V4 ... layer/V8: 0 changes each
    frozen   listed: 0 frozen.except names that match no change
    goals    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    goals    nets_rerouted: 24 (at most 28)
    goals    bench_pixels_per_cycle 8, bench_max_latency_cycles 9, die_area_um2 51411 (at most 51411)
    faults   sticky_restart: caught by bench:run/test=track_restart_once: BENCH FAIL, after:
             ERROR control 2633.1 ns (control.txt line 26): read 0004 gave 00000007, expected 00000003
    faults   restart_clear_any_write: caught by bench:run/test=track_restart_once: BENCH FAIL, after:
             ERROR control 10683.1 ns (control.txt line 92): read 0004 gave 00000007, expected 00000003
    rebuilt  eco/regmap/fpn_corrector_regs.csv and .h: equal build/eco/regmap's

The own checks of the ECO's layout all passed (those of release 2.0's layout
passed as in release_2_0.rst)::

    PASS derates and transitions in constraints/func.sdc and constraints/shift.sdc
    L at 59.35%: 105.9 um2 of it are spare gates, and 59.06% is left without them
    PASS SLVT share 7.6% of 86554 cells, limit 32% (SLVT 6611, LVT 13704, RVT 66239)
    PASS clock trunk layers 96.8% of 6326 um on M6 and M7, at least 90%
    PASS spare list: 902 gates (9 used by the ECO) in 11 clusters, 105.9 um2 with their ties,
         each within 15 um of its centre
         func  ss: 19594 pins, worst 45.4 ps at u_store.bank[6].u_sram.u_ram/clk
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    SCAN SHIFT PASS 16 chains, longest 1066 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known (revision 03's RTL)
    PASS hand-off views in build/handoff: 17 expected views and reports present and not empty

Figures
-------

=======================================  ===============================  ===============================
Figure                                   Release 2.1 (ECO)                Release 2.0
=======================================  ===============================  ===============================
setup slack, func SS / TT / FF           +38.7 / +234.0 / +290.3 ps       +38.7 / +232.2 / +290.3 ps
setup slack, shift SS                    +205.0 ps                        +205.0 ps
hold slack, func SS / TT / FF            +31.4 / +19.7 / +13.5 ps         +31.4 / +19.7 / +13.5 ps
worst data slew at SS                    63.4 ps                          63.4 ps
worst clock tree slew at SS (own)        45.4 ps                          45.4 ps
clock skew / port skew / latency at SS   26.1 / 12.1 / 226.9 ps           26.1 / 12.1 / 226.9 ps
power at TT on the workload              88.65 mW                         88.65 mW
static IR drop, VDD / VSS                1.07% / 1.00%                    1.07% / 1.00%
utilization over the L, start / routed   52.28% / 59.35%                  52.28% / 59.35%
die area                                 51,411.2 um2                     51,411.2 um2
placed cells / cell area                 86,554 / 13,134 um2              86,554 / 13,134 um2
spare gates used / free                  9 / 893                          0 / 902
wire length                              410,675 um                       410,590 um
timed endpoints                          68,858                           68,856
synthesized cells (sign-off's count)     61,562 (patched RTL)             61,407
clock wire on M6 and M7 / SLVT share     96.8% / 7.6%                     96.8% / 7.6%
lines / branches covered                 99.8% / 99.0%                    99.8% / 99.0%
mutants caught                           28 of 30, 17 of 20 in control    28 of 30, 17 of 20 in control
bench runs                               12 (track_restart_once for       12
                                         line_errors)
=======================================  ===============================  ===============================

Every bar of release 2.0 holds on the ECO's layout. The only block figure
that moved is setup at TT, 1.9 ps better on core_clk, where the ECO touches no
path. Which change of the extraction moved it was not traced. The
synthesized count is that of the patched RTL, which sign-off's equiv check
compares the ECO's netlist with; the layout keeps release 2.0's cells. The new
paths are in eco_rev03.rst.

Hand-off set
------------

The set is built from the ECO's layout and sign-off run, with revision 03's
register map, and spare_gates.csv lists the nine used spares with their
function. Its manifest is runs/handoff_manifest.txt. ``make compare-handoff``
against release 2.0's set (its release run at 233d3d7) found the LEF with the
same pins, obstructions and size (the file differs only in the order in which
it writes the two supply pins), the same SDCs and clock-layer report, the same
92,287 instances with 9 nets added, 367 other SPEF nets with a new
capacitance (at most 2.0 fF more, on u_regs._0045_), and timing models with
every pin and arc kept, reg_addr's setup at SS up by at most 26.3 ps and no
hold constraint at FF up by more than 0.3 ps (*fpn_corrector integration
notes*, Release 2.1 ECO notice).

CI
--

.ci/run passed in a fresh clone of 86776d2 (the sources of ed8d13d with
document and record changes) with an empty HOME in 13 min 20 s at 4 threads,
beside this run. It now runs the ECO's bench (17 of 17 in 19 s).

Not checked here
----------------

As for release 2.0: the DRC deck ran on 105 of the die's 525 windows, the rtl
check rests 828 of 49,874 compare points on 20,000 random cycles, every slack
and power figure through an SRAM is an estimate, the clock slew check reads
the SS parasitics for every corner, the views were not loaded into a
chip-level run, and five mutants survive. For the ECO: a core reset in the
clear cycle was seen in a scratch simulation only, the new register is off
the scan chains, and line_errors runs in release 2.0's sign-off only.
