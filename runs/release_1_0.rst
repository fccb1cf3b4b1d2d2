Release 1.0 at f506159
======================

Release 1.0 is the layout, sign-off and hand-off set that ``make release THREADS=8`` built from a
clean checkout of commit f506159 with an empty build folder. The target runs ``make gds`` (kit
copies, synthesis, every layout stage, the GDS merge and the register map), then ``signoff run
signoff/fpn_corrector.toml --release``, the project's own checks and ``make handoff``. It took
36 min 53 s on 8 threads:

==========================================  ============
Step                                        Time
==========================================  ============
kit copies and synthesis                    47 s
layout stages and GDS merge                 4 min 4 s
whole sign-off run at the release bars      28 min 13 s
own checks                                  2 min 32 s
hand-off views, reports and manifest        1 min 16 s
==========================================  ============

The RTL is the one frozen at 5882e5d. Since the last whole run (fe1065f, signoff_final.rst) the
layout scripts changed in one place, the ECO stage's hold margin (eco_hold_margin.rst), and one
library reader now serves the layout settings and the clock slew check, which left the layout
unchanged. The bench gained the register map reads of the config run and the answers to two
surviving mutants (mutant_survivors.rst). The locked limits now hold the outline fixed at RTL
freeze as a goal. An earlier run of the same steps at 272a279, before the bench changes, gave a
byte-identical final.def.

Verdict
-------

The last line of the report was ``SIGNOFF PASS fpn_corrector: 31 passed; not applicable:
frozen, antenna, levels``, with the release bars on. The check lines, without their times::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       17 of 17 items passed

Goals, rebuilt views and planted faults::

    goals bench_pixels_per_cycle   8 (at least 8)
    goals bench_max_latency_cycles 9 (at most 12)
    goals die_area_um2             53266 (at most 53266)
    rebuilt doc/regmap/fpn_corrector_regs.csv   equals build/regmap/fpn_corrector_regs.csv
    rebuilt doc/regmap/fpn_corrector_regs.h     equals build/regmap/fpn_corrector_regs.h
    rebuilt tests/cases/config/control.txt      equals build/cases/config/control.txt
    faults fifo_pointer_without_reset   the command exited with 2 and printed 'XCHECK FAIL'
    faults regmap_field_read_only       caught by bench:run/test=config: BENCH FAIL ... read 0004 gave 00000007, expected 00000003

The record check compared the run with runs/signoff.csv, recorded at fe1065f. Every figure was
within its bound, so the file was not recorded again. The hold slack moved by the ECO margin::

    record hold_slack_ns  0.013261, recorded as 0.006302 (within 0.02)
    record setup_slack_ns 0.023599, recorded as 0.023651 (within 0.02)
    record cell_area_um2  14394, recorded as 14280 (within 286)

The project's own checks all passed::

    PASS derates and transitions in constraints/func.sdc
    PASS derates and transitions in constraints/shift.sdc
    L               37970.5    11473.1      8426.9    52.4   (utilization over the L at placement start)
    L               37970.5    14565.7      8426.9    60.6   (routed)
    PASS SLVT share 6.7% of 97522 cells, limit 32% (SLVT 6538, LVT 14575, RVT 76409)
    PASS clock trunk layers 97.5% of 7536 um on M6 and M7, at least 90%
         func  ss: 18061 pins, worst 45.5 ps at u_tracker0.u_sram.u_ram/clk
    PASS clock slew: every clock tree pin at most 50 ps at SS in every mode
    SCAN SHIFT PASS 16 chains, longest 1066 flops, 64 pattern bits each
    XCHECK PASS: 950 core cycles with every control output known
    PASS hand-off views in build/handoff: 16 expected views and reports present and not empty

Figures
-------

=======================================  ===============================
Figure                                   Value
=======================================  ===============================
setup slack, func SS / TT / FF           +23.6 / +164.2 / +245.6 ps
setup slack, shift SS                    +228.0 ps
setup slack at SS without ageing         +48.4 ps func, +262.8 ps shift (own timing, not signed off)
hold slack, func SS / TT / FF            +29.2 / +19.7 / +13.3 ps
worst data slew at SS                    71.2 ps (limit 80)
worst clock tree slew at SS              45.5 ps (limit 50)
clock skew / port skew / latency at SS   25.8 / 14.0 / 220.6 ps
static IR drop                           1.16% (8.1 mV)
power at TT on the workload              98.7 mW (61.0 mW in the SRAMs)
synthesized / placed cells               70,766 / 97,522
cell area                                14,394 um2
utilization over the L, start / routed   52.4% / 60.6%
die                                      245.376 x 217.080 um, 53,266 um2
wire length / vias                       470,739 um / 841,328
router violations / DRC beyond stock     0 / 0
lines / branches covered                 99.8% / 99.0%
mutants caught                           28 of 30 (93.3%), 17 of 20 in control (85%)
=======================================  ===============================

The worst paths behind these slacks are in worst_paths.rst, and the hand-off set with its sizes
and hashes is in handoff_manifest.txt, which ``make handoff`` wrote in this run.

Not checked here
----------------

The DRC deck ran on 110 of the die's 550 windows (the sign-off tool's rule for large dies), so
markers outside them are not seen. The rtl check proved 49,100 of 49,871 compare points and
covered the other 771, the decoders' bit positions among them, with 20,000 random cycles. The
SRAMs have a typical timing view only, so every slack through them is an estimate, and their
power is the figure that the configuration states. The clock slew check reads the SS parasitics
for every corner, since the kit has one set of extraction rules, and the three SPEF views are the
same file. The views were not loaded into a chip-level run. Five mutants still survive
(mutant_survivors.rst), and one of them, 97, is proven equivalent by the project's own proof.

A new user's checkout
---------------------

A fresh clone of commit ba44299 (release 1.0 plus document changes) was built with an empty HOME
and only the installed tools: ``.ci/run`` (``make ci``, which passed), then ``make signoff
THREADS=8`` and ``make handoff THREADS=8``, 47 min 31 s in all. The whole run gave ``SIGNOFF PASS
fpn_corrector: 31 passed; not applicable: frozen, antenna, levels``, the own checks passed, and
the hand-off check printed ``PASS hand-off views in build/handoff: 16 expected views and reports
present and not empty``. Its final.def is byte-identical to the release run's, and every file of
its hand-off set has the release manifest's hash except the GDS and the SPEF, which differ only
in the dates that their writers stamp in (the SPEF's header line, and the GDS's library and
structure dates, with which zeroed the two GDS files hash alike).
