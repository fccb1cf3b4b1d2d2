Release 4.1 at 81d4554
======================

Release 4.1 is a layout revision of release 4.0 from the same RTL (*fpn_corrector plan*, Release
4.1). ``make release THREADS=8`` built it from a fresh clone of commit 81d4554 with an empty build
folder and an empty HOME, beside the lock's folder as the project's sign-off expects it. The target
builds the layout to the 1.1 GHz constraints, signs it off in both configurations at the release
bars, runs the project's own checks of each grade and builds the hand-off set. It took 1 h 27 min
39 s on 8 threads with no other run beside it (19:52 to 21:20 UTC). Times are read from the files'
dates:

=============================================  ============
Step                                           Time
=============================================  ============
kit copies and synthesis                       1 min 5 s
layout stages                                  2 min 37 s
GDS merge and register map                     2 min 26 s
sign-off at 1.0 GHz, release bars              33 min 55 s
sign-off at 1.1 GHz, release bars              36 min 58 s
own checks of both grades and hand-off set     10 min 23 s
=============================================  ============

The same steps took 56 min 24 s in the first release run at 6d17564 (below). Each step took longer
here; the runs did not look into the machine's load or speed, so the cause is not known.

The final.def of this run, 1344277578a87da00e234c63bdee055f8550cd1abfbe2cb7d0d04fec7f31d750, is
byte for byte the one of the candidate layout built at 7c3d609 in the main build folder (at 4
threads), of the last trial in the run record Long upper-layer runs, release 4.1, and of the first
release run at 6d17564. The layout pictures (doc/fpn_corrector_layout.png and
runs/fpn_corrector_4_1_routed.png) were drawn from that same file in the first release run.

The record check compared this layout with runs/signoff.csv as committed at 81d4554, which holds
the figures that whole runs with ``--record`` wrote for this same final.def, and every figure was
within its 2% (record 17 of 17 in both runs). The lock check compared the configurations' limits,
bench and cases with the locked set and passed in both runs (3 of 3).

Verdicts
--------

``SIGNOFF PASS fpn_corrector: 31 passed; not applicable: frozen, antenna, levels`` and
``SIGNOFF PASS fpn_corrector_1100: 31 passed; not applicable: frozen, antenna, levels``. Both runs
have the same checks and item counts as release 4.0's (run record Release 4.0 at f626391), except
that the 1.1 GHz run's faults check now holds 4 items. Both reports give the figures that runs/signoff.csv
holds for this final.def, which were also the first release run's: setup 0.128 and 0.037 ns, hold
0.013519 ns, power 88.229 and 96.657 mW, 11,894 um2 of cells and 3.6313e+05 um of wire.

Goals of both runs: 8 pixels a cycle (at least 8), latency at most 10 cycles (at most 12), die area
49,291 um2 (at most 49,291). The planted faults of the 1.0 GHz run were all caught as in release
4.0. Those of the 1.1 GHz run were caught by the grade's own runs: fill_pointer_sync_doubled by
blocks (block 23 of line 10 after its deadline), flush_on_fabric_reset and
rice_parameter_fill_reset by fabric_reset, and bit_position_fill_reset by missing_resets.

Release bars
------------

==============================================  ==============================  ==============================
Bar                                             1.0 GHz                         1.1 GHz
==============================================  ==============================  ==============================
setup at SS, func / shift, at least +20 ps      +128.0 / +284.9 ps              +37.0 / +193.9 ps
hold at FF at least +12 ps, positive at SS      +13.5 / +30.6 ps                +13.5 / +30.6 ps
data slew at SS, at most 66.7 ps                64.4 ps                         64.4 ps
clock tree pins, every corner and mode, 50 ps   43.4 ps (SS)                    43.4 ps (SS)
SLVT share, at most 32%                         13.4%                           the same layout
each clock on M6 and M7, at least 90%           core 99.3%, fabric 98.3%,       the same layout
                                                reg 99.3%
power at TT on the workload, at most 90.56 mW   88.23 mW (60.92 mW in SRAMs)    96.66 mW (66.84 mW in SRAMs)
IR drop per rail, VDD / VSS, at most 2%         1.09% / 1.04%                   1.19% / 1.14%
throughput and latency                          8 pixels a cycle, 10 cycles     8 pixels a cycle, 10 cycles
die area, at most 49,291.14 um2                 49,291.1 um2                    the same layout
DRC and LVS                                     0 beyond 43,420 stock markers,  the same layout
                                                LVS 7 of 7
coverage, lines / branches                      99.78% / 98.96%                 99.78% / 98.96%
mutants, all / control                          27 of 30, 17 of 20              27 of 30, 17 of 20
==============================================  ==============================  ==============================

Every bar is met. The SLVT share fell from release 4.0's 14.2%, so it needs no cause. The DRC
check's stock markers, which a stock block of the kit also shows, rose from 43,217 to 43,420 with
the new cells and wires, and no marker lies beyond them. Coverage and
mutants are release 4.0's figures, with the same uncovered lines and branches and the same
survivors. The data slew's worst pin is slice 1's lane FAx1 carry input (_3581_/CI), as in release
4.0, and no long M6 or M7 run is among the worst (run record Long upper-layer runs, release 4.1).

Other figures of both runs: 57,215 synthesized and 73,462 placed cells, 11,893.7 um2 of placed
standard cells (11,895.8 in release 4.0), 363,129 um of wire and 635,775 vias.

Own checks
----------

Every own check of both grades passed, each against its own grade's run. The lines of the 1.0 GHz
grade (the 1.1 GHz grade's are the same but for the run they read)::

    PASS derates and transitions in constraints/func.sdc, shift.sdc, func_1100.sdc, shift_1100.sdc
    L at 52.32%: 105.9 um2 of it are spare gates, and 52.01% is left without them
    L at 58.42%: 105.9 um2 of it are spare gates, and 58.12% is left without them
    PASS SLVT share 13.4% of 73462 cells, limit 32% (SLVT 9838, LVT 13048, RVT 50576)
    PASS core_clk: 163 trunk nets, 6069 um, 99.3% on M6 and M7 (M2 9, M3 8, M4 15, M5 9, M6 2764, M7 3264)
    PASS fabric_clk: 8 trunk nets, 149 um, 98.3% on M6 and M7 (M2 0, M3 0, M4 1, M5 0, M6 42, M7 104)
    PASS reg_clk: 5 trunk nets, 186 um, 99.3% on M6 and M7 (M2 0, M3 0, M4 0, M5 0, M6 100, M7 85)
    PASS clock trunk layers 99.3% of 6404 um on M6 and M7, at least 90% for each clock and for all
    PASS spare list: 902 gates in 11 clusters, 105.9 um2 with their ties, each within 15 um of its centre
         func  ss: 17530 pins, worst 43.4 ps at clkbuf_sram96949/A
         func  tt: 17530 pins, worst 36.1 ps at clkbuf_leaf_9_core_clk/A
         func  ff: 17530 pins, worst 34.7 ps at clkbuf_leaf_9_core_clk/A
    PASS clock slew: every clock tree pin at most 50 ps at SS, TT and FF in every mode
    SCAN SHIFT PASS 16 chains, longest 1010 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known

The two L lines are the utilization at placement start and after routing (both informational). The
shift-mode lines of the clock slew check give the same figures as func mode.

Hand-off
--------

The hand-off set has 25 views, and its completeness check passed. runs/handoff_manifest.txt is this
set's manifest (clean checkout at 81d4554, each grade's run at the release bars on the same
final.def). Against the manifest of the first release run's set at 6d17564, every view has the same
checksum except the GDS and the three SPEF files, which have the same sizes. Two GDS files merged
from this final.def at 81d4554 (this run and the stopped run below) are equal once the dates of
their BGNLIB and BGNSTR records are cleared, and their sign-off SPEF files differ only in the
``*DATE`` line. runs/handoff_compare_4_1.rst, which leaves out those date stamps, was made from the
first release run's set against release 4.0's release-run set, and runs/handoff_4_1.rst gives the
cause of every difference. The LEF is unchanged.

Worst paths
-----------

``make worst-paths-grades`` on this run's build folder printed every path line of the Release 4.1
section of runs/worst_paths.rst, which was written from the first release run.

Runs before this one
--------------------

First release run at 6d17564. ``make release THREADS=8`` from a fresh clone of 6d17564 with an
empty build folder and HOME built the same final.def and gave ``SIGNOFF PASS`` in both
configurations at the release bars (31 passed each, faults 5 of 5 and 4 of 4), with every own check
of both grades passing and the hand-off set of 25 views, in 56 min 24 s (synthesis 40 s, layout 1
min 38 s, GDS and register map 1 min 2 s, sign-off 23 min 33 s and 23 min 29 s, own checks and
hand-off 6 min 2 s), with a CI run beside it for its first six minutes. Its record check compared
the layout with release 4.0's figures in runs/signoff.csv, all within 2%. Whole runs of both grades
with ``--record`` on the same final.def then wrote release 4.1's own figures into the file (81d4554).
A review of that release gave R5-15 to R5-26 (*fpn_corrector design review*). The commits after it
changed the own clock slew check (every corner judged, where it had judged SS alone), the
clock-layer check and its self-test, the layout hook's status, the route stage's messages and the
ECO's long-run step. The layout rebuilt with them gave final.def 13442775... again, and the release
was made again at 81d4554 so that the released commit holds them.

Stopped run at 81d4554. A first ``make release`` at 81d4554 ran in a clone with no lock folder
beside it, so its 1.0 GHz run gave ``SIGNOFF PASS fpn_corrector: 30 passed; not applicable: lock,
frozen, antenna, levels``, with the lock check not applicable because there was nothing to compare.
Its final.def was 13442775... and its other figures were this run's. It was stopped during its
1.1 GHz run, and the release was run again as above with the lock folder in place.

Not done
--------

No whole run used a thread count other than 8. Release 4.0's hand-off set was not built again for
this run, so the comparison with it rests on the checksums above.
