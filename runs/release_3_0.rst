Release 3.0 at 27b2c01
======================

Release 3.0 is one layout of revision 03 that signs off at two core clocks,
1.0 GHz with signoff/fpn_corrector.toml and 1.1 GHz with
signoff/fpn_corrector_1100.toml (*fpn_corrector plan*, Release 3.0).
``make release THREADS=8`` built it from a clean checkout of commit 27b2c01
with an empty build folder and an empty HOME. The target builds the layout to
the 1.1 GHz constraints, signs it off in both configurations at the release
bars, runs the project's own checks of each grade and builds the hand-off
set. It took 84 min 36 s on 8 threads, times read from the files' dates:

=============================================  ============
Step                                           Time
=============================================  ============
kit copies and synthesis                       48 s
layout stages                                  2 min 28 s
GDS merge and register map                     1 min 41 s
sign-off at 1.0 GHz, release bars              33 min 27 s
sign-off at 1.1 GHz, release bars              33 min 28 s
own checks of both grades and hand-off set     12 min 21 s
=============================================  ============

The final.def of this run, a7d30c49...aaddf218, is byte for byte the one of
the first full pass of the frozen RTL (runs/first_pass_3_0.rst) and of the
whole runs with ``--record`` at c0aa2c9 in the main build folder, so the
record check compares the same layout with itself. Those record runs read
the grade's cases before 6450653 (eight maximum blocks in blocks' frame D,
no exact check after a fabric reset). The bench of this run read the final
cases, and every recorded figure matched.

``make picture FINAL_DIR=`` pointed at this run's layout folder drew
doc/fpn_corrector_layout.png and runs/fpn_corrector_routed.png byte for byte
as committed, so the pictures in the README are those of the release layout.

Verdicts
--------

``SIGNOFF PASS fpn_corrector: 31 passed; not applicable: frozen, antenna,
levels`` and ``SIGNOFF PASS fpn_corrector_1100: 30 passed; not applicable:
frozen, antenna, levels, faults``. The check lines of the 1.0 GHz run,
without their times and notes (the 1.1 GHz run has the same items but for
faults, which it does not plant)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      38 of 38 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed

Goals, planted faults and power of both runs::

    1.0 GHz goals    die_area_um2: 52471 (at most 52471)
    1.0 GHz goals    bench_max_latency_cycles: 10 (at most 12)
    1.0 GHz goals    bench_pixels_per_cycle: 8 (at least 8)
    1.0 GHz faults   fifo_pointer_without_reset: the command exited with 2 and printed 'XCHECK FAIL'
    1.0 GHz faults   missing_without_correction: caught by bench:run/test=missing_rule: BENCH FAIL
    1.0 GHz faults   regmap_field_read_only: caught by bench:run/test=config: BENCH FAIL
    1.0 GHz faults   sticky_restart: caught by bench:run/test=config: BENCH FAIL
    1.0 GHz faults   restart_clear_any_write: caught by bench:run/test=config: BENCH FAIL
    1.0 GHz power    total: 90.56 mW on the run test=workload, mode func, corner TT
    1.0 GHz ir       drop/VSS: 1.1314 % (at most 2), 7.92 mV at u_store.bank[2].u_sram.u_ram
    1.1 GHz goals    die_area_um2: 52471 (at most 52471)
    1.1 GHz power    total: 99.2 mW on the run test=workload,cases=cases_1100,fabric_period_ns=1.25,reg_period_ns=10, mode func, corner TT
    1.1 GHz power    period/core_clk: the workload ... runs core_clk at 0.91 ns, and the mode func signs it off at 0.909 ns
    1.1 GHz power    period/fabric_clk: the workload ... runs fabric_clk at 1.25 ns, and the mode func signs it off at 1.25 ns
    1.1 GHz power    period/reg_clk: the workload ... runs reg_clk at 10 ns, and the mode func signs it off at 10 ns
    1.1 GHz ir       drop/VSS: 1.2416 % (at most 2), 8.69 mV at u_store.bank[2].u_sram.u_ram

Figures against the bars
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bar
     - 1.0 GHz
     - 1.1 GHz
   * - setup at SS, func
     - at least +20 ps
     - +124.0 ps
     - +33.0 ps
   * - setup at SS, shift
     - at least +20 ps
     - +238.2 ps
     - +147.2 ps
   * - hold at FF
     - at least +12 ps
     - +13.1 ps
     - +13.1 ps
   * - data slew at SS
     - at most 66.7 ps
     - 66.2 ps
     - 66.2 ps
   * - clock tree pins at SS (own check)
     - at most 50 ps
     - 46.5 ps
     - 46.5 ps
   * - SLVT share (own check)
     - at most 32%
     - 9.1%
     - 9.1%
   * - clock wire above the leaf buffers on M6 and M7 (own check)
     - at least 90%
     - 97.0%
     - 97.0%
   * - power at TT on the workload
     - at most 94.9 mW at 1.0 GHz, reported at 1.1 GHz
     - 90.56 mW
     - 99.20 mW
   * - IR drop, VDD and VSS
     - at most 2%
     - 1.09% and 1.13%
     - 1.20% and 1.24%
   * - throughput
     - 8 pixels a cycle
     - 8
     - 8
   * - latency
     - fixed, at most 12
     - 10
     - 10
   * - die area
     - at most 52,471.21 um2
     - 52,471.2 um2
     - 52,471.2 um2

The setup paths are those of runs/worst_paths.rst, Release 3.0, in both
runs. Ageing costs 44.5 ps of setup at SS in func mode in both grades
(+168.4 and +77.4 ps without it), from the hand-off's aged timing reports,
which are not signed-off figures.

Power by grade
--------------

Each SRAM carries its Liberty power plus the limits' 3 or 5 mW (3.3 or 5.5 mW
at 1.1 GHz), so the SRAM rows hold more than the specification's figures.
By cell class, from runs/power_breakdown_3_0_1000.rst and
runs/power_breakdown_3_0_1100.rst (generated from this run's sign-off
folders by scripts/power_breakdown.py), in mW:

==========================  =======  =======
Class                       1.0 GHz  1.1 GHz
==========================  =======  =======
Flip-flops                   14.316   15.653
Clock gates                   1.581    1.718
Clock tree buffers            7.319    7.967
Slew repair buffers           2.423    2.650
Hold and port buffers         0.438    0.480
Inverters and other cells     3.540    3.872
SRAMs, Liberty               26.941   29.463
SRAMs, added by the limits   34.000   37.400
Total                        90.559   99.204
==========================  =======  =======

Without the power that the limits add, the totals are 56.56 and 61.80 mW,
9.3% apart, about the ratio of the clocks. The workload run has mapped lines
in 55% of its core cycles. Two scratch runs of sign-off's power check alone,
with ``[power] from_ns`` and ``to_ns`` added in configurations outside the
project that include the committed ones, counted activity over the six
mapped lines of the workload's second frame only (7,524.3 to 11,356.3 ns at
1.0 GHz, 6,885 to 10,373 ns at 1.1 GHz). They gave 96.75 mW at 1.0 GHz and
106.16 mW at 1.1 GHz, 7% above the judged figures. The 1.0 GHz figure is
above release 2.0's bar of 94.9 mW, which is judged on the whole workload.
These are estimates from the main build folder's layout, the same final.def.

Own checks
----------

Both grades, in this run: derates and transitions of the four SDCs,
utilization 52.34% at placement start (52.06% without the spare gates) and
59.16% routed, SLVT 9.1% of 85,531 cells, clock trunk wire 97.0% of 6,845 um
on M6 and M7, spare list of 902 gates in 11 clusters, clock slew at every
tree pin at most 46.5 ps at SS in both modes with each grade's SDCs, scan
shift of 16 chains (longest 1,122 flops), and the four-state check
(950 core cycles with every control output known).

Hand-off set
------------

The set holds the grade-free views once and, for each grade, the SS, TT and
FF timing models, the aged timing report and the port timing report, each
made with that grade's SDCs. Its completeness check passed (25 views and
reports, the models named by grade). The manifest's lines for the two
grades::

    grade 1000: sign-off verdict: PASS fpn_corrector (31 passed; n/a: frozen, antenna, levels)
    grade 1000: sign-off made: 2026-12-27 05:25 UTC, at the release bars, all 72 of its source files as in this checkout
    grade 1000: sign-off judged: the same final.def (build/layout/final.def sha256 a7d30c49...aaddf218)
    grade 1100: sign-off verdict: PASS fpn_corrector_1100 (30 passed; n/a: frozen, antenna, levels, faults)
    grade 1100: sign-off made: 2026-12-27 05:59 UTC, at the release bars, all 67 of its source files as in this checkout
    grade 1100: sign-off judged: the same final.def (build/layout/final.def sha256 a7d30c49...aaddf218)

``make compare-handoff`` against release 2.1's set (from the release 2.1 run
at ed8d13d):

* LEF: SIZE 245.376 BY 209.52 to 245.376 BY 213.84. 389 of 521 pins moved,
  in y only: 387 signal pins up by 0.048 to 4.32 um, the VDD and VSS pin
  centres by 1.76 and 2.16 um. The 132 pins on the south edge did not move.
* Netlist: 92,287 to 91,348 instances.
* Timing models: no pin or arc added or removed. The largest rise of a hold
  constraint at FF is 34.3 ps on reg_write (-0.7 to 33.6 ps), the largest
  fall of a minimum clock-to-output at FF 43.0 ps on reg_ack (230.2 to
  187.2 ps). The two grades' models are the same within 0.1 ps.
* Port slack by grade, worst over the port groups in func mode: setup at SS
  +195.8 ps at 1.0 GHz and +104.8 ps at 1.1 GHz (pix_in_valid), hold at FF
  +13.1 ps in both (map_tdata).

README quick start
------------------

The README's quick start ran as written in a fresh clone of 27b2c01 with an
empty HOME and an empty build folder. ``make gds THREADS=8`` took 5 min 40 s
and rebuilt final.def a7d30c49...aaddf218. ``make check-floorplan
check-spares picture`` passed in 56 s. ``make signoff THREADS=8`` took
74 min 4 s. Its 1.1 GHz whole run gave SIGNOFF PASS (30 passed) and the own
checks of both grades passed, but its 1.0 GHz whole run gave SIGNOFF FAIL
with the faults check in error, 0 of 5::

    error regmap_field_read_only: the project could not be copied: [Errno 28] No space left on device

The machine's disk had filled up with other build folders of earlier runs
while sign-off copied the project for each planted fault. Those folders were
removed, and ``make signoff-grade GRADE=1000 THREADS=8`` in the same clone
then gave SIGNOFF PASS fpn_corrector: 31 passed, faults 5 of 5, in 34 min
55 s. A whole run needs room for five copies of the project besides its
build folder.

Not run or not judged
---------------------

The views were not loaded into a chip-level timing run. Sign-off's DRC ran
on 110 of the die's 550 windows and its rtl check rests 783 of 52,220 compare
points on random cycles, as in earlier releases. The sustained power above
is an estimate and is not judged.
