Release 2.0 at 233d3d7
======================

Release 2.0 is the derivative of release 1.2 for the next tape-out: revision
02 in the RTL, an L sized for 52% starting utilization and 11 clusters of
spare gates (floorplan_2_0.rst). ``make release THREADS=8`` built it from a
clean checkout of commit 233d3d7 with an empty build folder. The target
builds the layout, signs it off with signoff/fpn_corrector.toml at the
release bars, runs the project's own checks and builds the hand-off set. It
took 36 min 51 s on 8 threads, times read from the files' dates:

=============================================  ============
Step                                           Time
=============================================  ============
kit copies and synthesis                       46 s
layout stages                                  2 min 16 s
GDS merge and register map                     1 min 25 s
sign-off at the release bars                   28 min 31 s
own checks and hand-off set                    3 min 53 s
=============================================  ============

The final.def of this run, 88df689a...86eaaa, is the one that the whole run
with ``--record`` at faa5366 judged in the main build folder, so the record
check compares the same layout with itself.

Verdict
-------

``SIGNOFF PASS fpn_corrector: 31 passed; not applicable: frozen, antenna,
levels``. The check lines, without their times::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed

Goals, rebuilt views, planted faults and record::

    goals    bench_pixels_per_cycle: 8 (at least 8)
    goals    bench_max_latency_cycles: 9 (at most 12)
    goals    die_area_um2: 51411 (at most 53266)
    rebuilt  doc/regmap/fpn_corrector_regs.csv: equals build/regmap/fpn_corrector_regs.csv
    rebuilt  doc/regmap/fpn_corrector_regs.h: equals build/regmap/fpn_corrector_regs.h
    rebuilt  tests/cases/config/control.txt: equals build/cases/config/control.txt
    faults   fifo_pointer_without_reset: the command exited with 2 and printed 'XCHECK FAIL'
    faults   missing_without_correction: caught by bench:run/test=missing_rule: BENCH FAIL
    faults   regmap_field_read_only: caught by bench:run/test=config: BENCH FAIL
    record   listed: 0 figures are not in runs/signoff.csv (--record writes them)
    record   measured: 0 recorded figures were not measured
    record   bench_latency_cycles: 9, recorded as 9 (within 0.18)
    record   bench_pixels_per_cycle: 8, recorded as 8 (within 0.16)
    record   cell_area_um2: 13134, recorded as 13134 (within 263)
    record   core_area_um2: 49465, recorded as 49465 (within 989)
    record   die_area_um2: 51411, recorded as 51411 (within 1.03e+03)
    record   excepted_endpoints: 3868, recorded as 3868 (within 0.02)
    record   exceptions: 22, recorded as 22 (within 0.02)
    record   hold_slack_ns: 0.013505, recorded as 0.013505 (within 0.02)
    record   max_delays_ns: 1, recorded as 1 (within 0.02)
    record   period_ns: 1, recorded as 1 (within 0.02)
    record   power_mw: 88.653, recorded as 88.653 (within 1.77)
    record   setup_slack_ns: 0.038681, recorded as 0.038681 (within 0.02)
    record   synth_cells: 61407, recorded as 61407 (within 1.23e+03)
    record   timed_endpoints: 68856, recorded as 68856 (within 1.38e+03)
    record   wire_length_um: 4.1059e+05, recorded as 4.1059e+05 (within 8.21e+03)

The project's own checks all passed::

    PASS derates and transitions in constraints/func.sdc
    PASS derates and transitions in constraints/shift.sdc
    L               36611.9    10715.1      8426.9    52.3
    L at 52.28%: 105.9 um2 of it are spare gates, and 51.99% is left without them
    L               36611.9    13300.9      8426.9    59.3
    L at 59.35%: 105.9 um2 of it are spare gates, and 59.06% is left without them
    PASS SLVT share 7.6% of 86554 cells, limit 32% (SLVT 6611, LVT 13704, RVT 66239)
    PASS clock trunk layers 96.8% of 6326 um on M6 and M7, at least 90%
    PASS spare list: 902 gates in 11 clusters, 105.9 um2 with their ties, each within 15 um of its centre
         func  ss: 19593 pins, worst 45.4 ps at u_store.bank[6].u_sram.u_ram/clk
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    16 chains hold all 16235 scan flops; 66 spare flops stay off them
    SCAN SHIFT PASS 16 chains, longest 1066 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known
    PASS hand-off views in build/handoff: 17 expected views and reports present and not empty
    handoff: parasitics and timing from the sign-off run in build/signoff/fpn_corrector

Figures
-------

=======================================  ===============================  ===============================
Figure                                   Release 2.0                      Release 1.2 (ECO)
=======================================  ===============================  ===============================
die box                                  245.376 x 209.520 um             245.376 x 217.080 um
die area                                 51,411.2 um2                     53,266.2 um2
utilization over the L, start / routed   52.28% / 59.3%                   50.2% / 57.1%
utilization without the spare gates      51.99% / 59.1%                   no spare gates
power at TT on the workload              88.65 mW                         89.08 mW
setup slack, func SS / TT / FF           +38.7 / +232.2 / +290.3 ps       +41.2 / +184.7 / +254.8 ps
setup slack, shift SS                    +205.0 ps                        +197.2 ps
setup at SS without ageing (own)         +88.9 ps func, +237.5 ps shift   +87.6 ps func, +230.4 ps shift
hold slack, func SS / TT / FF            +31.4 / +19.7 / +13.5 ps         +29.2 / +20.2 / +12.7 ps
worst data slew at SS                    63.4 ps                          66.7 ps
worst clock tree slew at SS (own)        45.4 ps                          45.9 ps
clock skew / port skew / latency at SS   26.1 / 12.1 / 226.9 ps           25.8 / 9.3 / 229.8 ps
static IR drop, VDD / VSS                1.07% / 1.00%                    1.15% / 0.99%
synthesized / placed cells               61,407 / 86,554                  61,407 / 85,485
spare gates                              902 gates and 88 tie cells       none
cell area                                13,134 um2                       13,093 um2
clock wire on M6 and M7 / SLVT share     96.8% / 7.6%                     98.1% / 8.6%
wire length                              410,590 um                       413,330 um
router violations / DRC beyond stock     0 / 0                            0 / 0
lines / branches covered                 99.8% / 99.0%                    99.8% / 99.0%
mutants caught                           28 of 30, 17 of 20 in control    28 of 30, 17 of 20 in control
bench runs                               12                               12
=======================================  ===============================  ===============================

Setup at SS lost 2.5 ps on the same kind of path (the low half of the gain
product, now in slice 5); that path's slack follows placement by about 12 ps
(floorplan_2_0.rst). Setup at TT and FF gained 47 and 35 ps, on shorter
wires. The placed count includes the 990 spare cells. The figures of the
release 1.2 column are those of release_1_2.rst.

New-user trial and CI
---------------------

The README's quick start was followed as written in a fresh clone of dbbb109,
with an empty HOME and the build folder linked to an empty folder: ``make gds
THREADS=8`` (4 min 53 s), ``make check-floorplan check-spares picture`` (48 s,
every floorplan and scan target and the spare list passing, both pictures
drawn) and ``make signoff THREADS=8`` (SIGNOFF PASS fpn_corrector: 31 passed;
not applicable: frozen, antenna, levels, and every own check passing), 37 min
49 s in all, with the first 12 minutes beside the CI run below. Its final.def
is this run's, 88df689a...86eaaa. Nothing in the quick start had to be
changed. The build folder held 4.9 GB at the end.

.ci/run passed in another fresh clone of dbbb109 with an empty HOME in 12 min
34 s at 4 threads.

Not checked here
----------------

As for release 1.2: the DRC deck ran on 105 of the die's 525 windows, the rtl
check rests 831 of 49,871 compare points on 20,000 random cycles instead of a
proof, every slack and power figure through an SRAM is an estimate, the clock
slew check reads the SS parasitics for every corner, the views were not
loaded into a chip-level run, and five mutants survive. No metal-only ECO was
made with the spare gates.

The hand-off set against release 1.2's set (from the release 1.2 run at
fda3b93) is compared in *fpn_corrector integration notes*, Release 2.0
derivative notice. Its manifest is runs/handoff_manifest.txt, and it names
this run's sign-off as the one that judged this final.def.
