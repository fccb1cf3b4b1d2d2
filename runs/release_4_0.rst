Release 4.0 at f626391
======================

Release 4.0 is the area-recovery derivative of release 3.0 on one layout that signs off at two core
clocks, 1.0 GHz with signoff/fpn_corrector.toml and 1.1 GHz with signoff/fpn_corrector_1100.toml
(*fpn_corrector plan*, Release 4.0). ``make release THREADS=8`` built it from a fresh clone of commit
f626391 with an empty build folder and an empty HOME. The target builds the layout to the 1.1 GHz
constraints, signs it off in both configurations at the release bars, runs the project's own checks
of each grade and builds the hand-off set. It took 67 min 21 s on 8 threads, with a CI run and a
review beside it for part of the time. Times are read from the files' dates:

=============================================  ============
Step                                           Time
=============================================  ============
kit copies and synthesis                       54 s
layout stages                                  2 min 40 s
GDS merge and register map                     1 min 26 s
sign-off at 1.0 GHz, release bars              29 min 54 s
sign-off at 1.1 GHz, release bars              26 min 35 s
own checks of both grades and hand-off set     5 min 52 s
=============================================  ============

The final.def of this run, c6ebfe81d5ec16491068faf5ea3a13ef16596a300d11dfc1b0cc48d9c52984ae, is
byte for byte the one of the whole runs with ``--record`` in the main build folder (layout at
4c65b7a) and of the last scratch trial in the run record Setup repair behind the tree and the data
slew, release 4.0. So the record check compares the same layout with itself, and it passed 17 of 17
in both runs. ``make picture FINAL_DIR=`` pointed at this run's layout folder drew
doc/fpn_corrector_layout.png and runs/fpn_corrector_4_0_routed.png byte for byte as committed.

Verdicts
--------

``SIGNOFF PASS fpn_corrector: 31 passed; not applicable: frozen, antenna, levels`` and
``SIGNOFF PASS fpn_corrector_1100: 31 passed; not applicable: frozen, antenna, levels``. Both runs
have the same items, and the 1.1 GHz run's faults check holds 2 items. The check lines of the
1.0 GHz run, without their times and notes::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  placement    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  rebuilt      38 of 38 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed

Goals of both runs: 8 pixels a cycle (at least 8), latency at most 10 cycles (at most 12), die area
49,291 um2 (at most 49,291). The planted faults of the 1.0 GHz run were all caught: the FIFO pointer
without reset by the four-state check, sticky_restart, restart_clear_any_write and
regmap_field_read_only by the config run, and missing_without_correction by the missing_rule run.
Those of the 1.1 GHz run were caught by the grade's own runs: fill_pointer_sync_doubled by blocks
(block 23 of line 10 after its deadline) and flush_on_fabric_reset by fabric_reset (first at beat 298
of frame 1, line 2).

Figures
-------

==================================  ==============================  ==============================
Figure                              1.0 GHz                         1.1 GHz
==================================  ==============================  ==============================
setup at SS, func / shift           +128.7 / +288.8 ps              +37.7 / +197.8 ps
hold at FF / SS                     +12.9 / +29.8 ps                +12.9 / +29.8 ps
data slew at SS                     64.1 ps                         64.1 ps
power at TT on the workload         88.13 mW (60.92 mW in SRAMs)    96.55 mW (66.84 mW in SRAMs)
IR drop, VDD / VSS                  1.09% / 1.04%                   1.19% / 1.14%
coverage, lines / branches          99.78% / 98.96%                 99.78% / 98.96%
mutants, all / control              27 of 30, 17 of 20              27 of 30, 17 of 20
DRC                                 0 beyond 43,217 stock markers   the same layout
cells synthesized / placed          57,215 / 73,458                 the same layout
placed standard-cell area           11,895.8 um2                    the same layout
==================================  ==============================  ==============================

Own checks
----------

Every own check of both grades passed, each against its own grade's run. The lines of the 1.0 GHz
grade (the 1.1 GHz grade's are the same but for the run they read)::

    PASS derates and transitions in constraints/func.sdc, shift.sdc, func_1100.sdc, shift_1100.sdc
    L at 52.32%: 105.9 um2 of it are spare gates, and 52.01% is left without them
    L at 58.43%: 105.9 um2 of it are spare gates, and 58.13% is left without them
    PASS SLVT share 14.2% of 73458 cells, limit 32% (SLVT 10427, LVT 12528, RVT 50503)
    PASS clock trunk layers 96.9% of 6307 um on M6 and M7, at least 90%
    PASS spare list: 902 gates in 11 clusters, 105.9 um2 with their ties, each within 15 um of its centre
         func  ss: 17496 pins, worst 44.6 ps at clkbuf_3_2_0_core_clk/A
         func  tt: 17496 pins, worst 37.8 ps at clkbuf_3_2_0_core_clk/A
         func  ff: 17496 pins, worst 35.4 ps at clkbuf_3_2_0_core_clk/A
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    SCAN SHIFT PASS 16 chains, longest 1010 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known

The first two lines are the utilization at placement start and after routing (both informational).
The clock trunk share is pooled over the three clocks (fabric_clk 84.3% and reg_clk 88.0% on their
own, design review R5-14).

Hand-off
--------

The hand-off set has 25 views, and its completeness check passed. runs/handoff_manifest.txt is this
set's manifest (clean checkout at f626391, each grade's run at the release bars on the same
final.def). runs/handoff_compare_4_0.rst compares it with release 3.0's release-run set, and
runs/handoff_4_0.rst gives the cause of every difference.

Not done
--------

The quick start of the README was not run again as written in a fresh clone for this release, and
no whole run used a thread count other than 8.
