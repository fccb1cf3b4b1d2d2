Whole sign-off run at fe1065f
=============================

This run took the RTL frozen at 5882e5d through the layout scripts of fe1065f, from a clean checkout of
that commit: ``make gds THREADS=8`` (2 min 39 s, synthesis reused from an identical earlier run of the
same inputs), then ``signoff run signoff/fpn_corrector.toml --record`` on 8 threads (about 24 minutes)
and ``make own-checks THREADS=8``. The SRAMs have a typical timing view only, so every slack that
involves them is an estimate.

Verdict
-------

The last line of the report was ``SIGNOFF PASS fpn_corrector: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``. The record check only wrote runs/signoff.csv in this run, and
later runs compare against it. The check lines, without their times::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The project's own checks all passed::

    PASS derates and transitions in constraints/func.sdc
    PASS derates and transitions in constraints/shift.sdc
    PASS SLVT share 6.8% of 95978 cells, limit 32% (SLVT 6538, LVT 14578, RVT 74862)
    PASS clock trunk layers 97.5% of 7536 um on M6 and M7, at least 90%
         func  ss: 18061 pins, worst 45.5 ps at u_tracker0.u_sram.u_ram/clk
         shift ss: 18061 pins, worst 45.5 ps at u_tracker0.u_sram.u_ram/clk
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    SCAN SHIFT PASS 16 chains, longest 1066 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known
    L               37970.5    11473.1      8426.9    52.4   (utilization over the L at placement start)

Figures
-------

=======================================  ===============================
Figure                                   Value
=======================================  ===============================
setup slack, func SS / TT / FF           +23.7 / +165.1 / +244.9 ps
setup slack, shift SS                    +228.4 ps
hold slack, func SS / FF                 +20.1 / +6.3 ps
worst data slew at SS                    72.2 ps (limit 80)
worst clock tree slew at SS              45.5 ps (limit 50)
clock skew / port skew / latency         25.8 / 14.0 / 220.6 ps
static IR drop                           1.16% (8.1 mV)
power at TT on the workload              98.6 mW (61.0 mW in the SRAMs)
synthesized / placed cells               70,766 / 95,978
cell area                                14,280 um2
utilization over the L, start / routed   52.4% / 60.3%
die                                      245.376 x 217.080 um, 53,266 um2
wire length / vias                       469,389 um / 834,671
router violations / DRC beyond stock     0 / 0
lines / branches covered                 99.8% / 99.0%
mutants caught                           90% of all, 80% in control
=======================================  ===============================

Not checked here
----------------

The DRC deck samples windows of the die (the sign-off tool's rule for large dies), so markers outside
them are not seen. The clock slew check reads the SS parasitics for every corner, since the kit has
one set of extraction rules. ``make handoff THREADS=8`` then built the views from this database and
this run's parasitics in 45 s (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both SDCs, the aged
timing and clock-layer reports). The views were not loaded into a chip-level run.
