Release 1.2 at fda3b93
======================

Release 1.2 is revision 02 of the block, made as an ECO on the layout of
release 1.1 (eco_rev02.rst). ``make release THREADS=8`` built it from a clean
checkout of commit fda3b93 with an empty build folder. The target rebuilds
release 1.1's layout and signs it off with signoff/fpn_corrector.toml at the
release bars, makes the ECO (the patched sources, their synthesis, the edit of
release 1.1's final database and its GDS) and signs that off with
signoff/fpn_corrector_rev02.toml at the release bars, then runs the project's
own checks on the ECO's layout and builds the hand-off set from it. It took
60 min 13 s on 8 threads:

=============================================  ============
Step                                           Time
=============================================  ============
kit copies and synthesis                       39 s
layout stages of release 1.1                   2 min 7 s
GDS merge and register map                     1 min 23 s
ECO sources, synthesis, edit and GDS           2 min 22 s
sign-off of release 1.1 at the release bars    24 min 12 s
sign-off of the ECO at the release bars        26 min 27 s
own checks and hand-off set                    3 min 3 s
=============================================  ============

Release 1.1's final.def from this run has the sha256 that release 1.1's
manifest gives (runs/handoff_manifest.txt at 9fae2c9), 38741021...0e6daf.
The ECO's final.def, ba3f17b8...b30b04, is the same in this run, in the
run at 3c79fb1 below and in a ``make eco`` of the main build folder.

Two earlier release runs gave the same two SIGNOFF PASS verdicts and the
same layouts, and each left a fault in the hand-off set that the next commit
mends:

* At d8528dd the set carried revision 01's register map. The hand-off's
  register map step read the folder that the ECO's run points the views at,
  so it wrote revision 01's view over revision 02's before copying it. The
  hand-off now copies its own variable, and ``make eco-handoff`` compares the
  set's register map with eco/regmap, which fails on that run's set.
* At 3c79fb1 (64 min 54 s) the set's parasitics and timing reports came from
  the hand-off's own extraction instead of from sign-off's, and its manifest
  said that sign-off had judged another final.def. The ECO's sign-off run
  reads two final.def files, its frozen start and its own layout, and both
  scripts took a run as a match only when it had read exactly one. They now
  look the DEF up by its path (tests/handoff_manifest_test.py, which fails 5
  of its 10 cases on the old scripts). The same run rebuilt release 1.1's
  hand-off set with ``make handoff HANDOFF_DIR=build/handoff_1_1``: every
  file has the hash that release 1.1's manifest gave,
  except the GDS and the SPEF files, whose sizes are the same and whose
  headers carry the date of writing.

This run is the one that counts.

Verdicts
--------

Release 1.1's configuration: ``SIGNOFF PASS fpn_corrector: 31 passed; not
applicable: frozen, antenna, levels``, with goals 3 of 3, rebuilt 3 of 3,
faults 2 of 2, lock 3 of 3 and record 17 of 17, as in release 1.1.

The ECO's configuration: ``SIGNOFF PASS fpn_corrector-rev02: 32 passed; not
applicable: antenna, levels``. The check lines, without their times::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       8 of 8 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist

Frozen check, goals, rebuilt views, planted fault and record::

    frozen   ports: 0 changes
    frozen   pins: 0 changes
    frozen   pin_order: 0 changes
    frozen   outline: 0 changes
    frozen   placement: 0 changes
    frozen   clock_tree: 0 changes
    frozen   layer/M8: 0 changes
    frozen   layer/M9: 0 changes
    goals    bench_pixels_per_cycle: 8 (at least 8)
    goals    bench_max_latency_cycles: 9 (at most 12)
    goals    die_area_um2: 53266 (at most 53266)
    goals    cells_added: 14 (at most 20)
    goals    cells_moved: 0 (at most 0)
    goals    nets_rerouted: 39 (at most 45)
    rebuilt  eco/regmap/fpn_corrector_regs.csv: equals build/eco/regmap/fpn_corrector_regs.csv
    rebuilt  eco/regmap/fpn_corrector_regs.h: equals build/eco/regmap/fpn_corrector_regs.h
    faults   missing_without_correction: caught by bench:run/test=missing_rule: BENCH FAIL, after:
                                        ERROR control 3193.1 ns (control.txt line 17): read 0040 gave 00000008, expected 00000000 (mask 0000007f)
    record   listed: 0 figures are not in runs/signoff.csv (--record writes them)
    record   measured: 0 recorded figures were not measured
    record   bench_latency_cycles: 9, recorded as 9 (within 0.18)
    record   bench_pixels_per_cycle: 8, recorded as 8 (within 0.16)
    record   cell_area_um2: 13093, recorded as 13093 (within 262)
    record   core_area_um2: 51287, recorded as 51287 (within 1.03e+03)
    record   die_area_um2: 53266, recorded as 53266 (within 1.07e+03)
    record   excepted_endpoints: 3868, recorded as 3868 (within 0.02)
    record   exceptions: 22, recorded as 22 (within 0.02)
    record   hold_slack_ns: 0.012737, recorded as 0.012737 (within 0.02)
    record   max_delays_ns: 1, recorded as 1 (within 0.02)
    record   period_ns: 1, recorded as 1 (within 0.02)
    record   power_mw: 89.076, recorded as 89.076 (within 1.78)
    record   setup_slack_ns: 0.041152, recorded as 0.041152 (within 0.02)
    record   synth_cells: 61407, recorded as 61407 (within 1.23e+03)
    record   timed_endpoints: 68856, recorded as 68856 (within 1.38e+03)
    record   wire_length_um: 4.1333e+05, recorded as 4.1333e+05 (within 8.27e+03)

The project's own checks on the ECO's layout all passed::

    PASS derates and transitions in constraints/func.sdc
    PASS derates and transitions in constraints/shift.sdc
    L               37970.5    10619.4      8426.9    50.2   (utilization over the L at placement start)
    L               37970.5    13264.3      8426.9    57.1   (routed, the ECO's layout)
    PASS SLVT share 8.6% of 85485 cells, limit 32% (SLVT 7361, LVT 13520, RVT 64604)
    PASS clock trunk layers 98.1% of 6425 um on M6 and M7, at least 90%
         func  ss: 19723 pins, worst 45.9 ps at u_store.bank[4].u_sram.u_ram/clk
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    SCAN SHIFT PASS 16 chains, longest 1066 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known
    PASS hand-off views in build/handoff: 16 expected views and reports present and not empty
    handoff: parasitics and timing from the sign-off run in build/signoff/fpn_corrector-rev02

Figures
-------

=======================================  ===============================  ===============================
Figure                                   Release 1.2 (ECO)                Release 1.1
=======================================  ===============================  ===============================
power at TT on the workload              89.1 mW                          89.1 mW
setup slack, func SS / TT / FF           +41.2 / +184.7 / +254.8 ps       +41.2 / +184.7 / +254.8 ps
setup slack, shift SS                    +197.2 ps                        +197.2 ps
setup at SS without ageing (own)         +87.6 ps func, +230.4 ps shift   +87.9 ps func, +230.4 ps shift
hold slack, func SS / TT / FF            +29.2 / +20.2 / +12.7 ps         +29.2 / +20.2 / +12.7 ps
worst data slew at SS                    66.7 ps                          66.7 ps
worst clock tree slew at SS (own)        45.9 ps                          45.9 ps
clock skew / port skew / latency at SS   25.8 / 9.3 / 229.8 ps            25.8 / 9.3 / 229.8 ps
static IR drop                           1.15% (8.1 mV)                   1.15% (8.1 mV)
synthesized / placed cells               61,407 / 85,485                  61,471 / 85,471
cell area                                13,093 um2                       13,092 um2
utilization over the L, start / routed   50.2% / 57.1%                    50.2% / 57.1%
wire length                              413,330 um                       413,144 um
router violations / DRC beyond stock     0 / 0                            0 / 0
lines / branches covered                 99.8% / 99.0%                    99.8% / 99.0%
mutants caught                           28 of 30, 17 of 20 in control    28 of 30, 17 of 20 in control
bench runs                               12                               10
=======================================  ===============================  ===============================

The power, slack, slew, skew and IR figures of the two layouts agree to the
tenth of a picosecond, a tenth of a milliwatt and a hundredth of a percent:
the ECO's paths all have more slack than the block's worst (eco_rev02.rst).
In sign-off's figures, setup at TT moves by 0.005 ps and setup in shift by
0.04 ps, and the project's own un-aged setup at SS by 0.3 ps, on another path (the
pixel input's valid flag into a lane slice's clock gate). The release 1.1 column is that of the
release 1.1 run at 9fae2c9, which this run's rebuild of the same layout
repeats. Synthesis of the patched RTL gives 64 fewer cells than release
1.1's; the placed count is release 1.1's plus the ECO's 14.

Not checked here
----------------

As for release 1.1: the DRC deck ran on 110 of the die's 550 windows, the rtl
check covered 828 of 49,871 compare points with 20,000 random cycles instead
of a proof, every slack and power figure through an SRAM is an estimate, the
clock slew check reads the SS parasitics for every corner, the views were not
loaded into a chip-level run, and five mutants survive. No new-user trial was
run for this release. .ci/run passed in a fresh clone of fda3b93 with an empty
HOME in 12 min 10 s; it ran at 4 threads beside the first 12 minutes of this
run's sign-off of release 1.1, whose time it lengthens.

The hand-off set against release 1.1's is compared view by view in
*fpn_corrector integration notes*, Release 1.2 ECO notice. Its manifest is
runs/handoff_manifest.txt, and it names the ECO's sign-off run as the one
that judged this final.def.
