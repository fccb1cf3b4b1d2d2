Release 3.0 first full pass
===========================

The first layouts of the 1.1 GHz grade were taken through scan chains, the
clock tree, routing, the ECO round and the GDS with ``make gds THREADS=8`` in
the main build folder, and each was judged by a whole ``signoff run`` of both
configurations (signoff/fpn_corrector.toml at 1.0 GHz, then
signoff/fpn_corrector_1100.toml at 1.1 GHz, at 8 threads, one after the other)
and by the project's own checks of each grade. The first pass used the RTL of
the trial (b9dd901) in an 86-row L. Its coverage found a select in the dark
scale that no input reaches, and the corrected RTL, frozen at 14044f0, was
laid out again in an 84-row L (2fe8a15). That second layout is the first full
pass of the frozen RTL, and its runs were made with ``--record``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - First layout (RTL b9dd901, d82de56)
     - Frozen RTL (RTL 14044f0, 2fe8a15)
   * - band, die box, starting utilization
     - 86 rows, 245.376 x 214.920 um, 52.12% and 51.84% without spares
     - 84 rows, 245.376 x 213.840 um, 52.34% and 52.06% without spares
   * - make gds at 8 threads
     - 5 min 27 s, final.def 5bc6afc3...189f98a2
     - 4 min 25 s, final.def a7d30c49...aaddf218
   * - synthesized cells (sign-off's count), placed cells
     - 64,099, 87,863
     - 63,885, 85,531
   * - 1.0 GHz whole run
     - SIGNOFF FAIL, 38 min 1 s: 29 passed; failed goals (die area), record
     - SIGNOFF FAIL, 36 min 28 s: 29 passed; failed record, only because
       the pending row of record had nothing left to fail under once
       --record wrote the figures (the row is removed); goals open (die
       area)
   * - 1.1 GHz whole run
     - SIGNOFF FAIL, 34 min 52 s (--record): 27 passed; failed power, ir
     - SIGNOFF OPEN, 33 min 58 s: 27 passed; open power, ir (both on the
       pending list)
   * - own checks, both grades
     - every one passed
     - every one passed

No run gave SIGNOFF PASS, so neither grade is signed off.

Failing checks by class
-----------------------

**Outline (1.0 GHz goals, die_area_um2).** The specification's limits cap the
die at 51,411.2 um2, release 2.0's box. Revision 03 synthesized at 909 ps
filled that box to 52.42% before any speed change, and the frozen RTL has
4.0% more cell area than release 2.0, so the L was sized again for the
specification's 52% starting utilization (doc/plan.rst, Release 3.0). Listed
in signoff/pending. The grade's limits have no die-area goal, so its goals
pass.

::

    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 52471 (at most 51411)

**Recorded figures (1.0 GHz record).** On the first layout the record check
compared with release 2.0's figures and failed on ten of them (latency 10 for
9, setup +134.1 ps for +38.7, 91.19 for 88.65 mW, die, cells, wire and
endpoint counts). The frozen RTL's runs recorded their own figures in
runs/signoff.csv, and the pending row for record went with that.

**Power and IR drop at 1.1 GHz.** The locked testbench derives fabric_clk
and reg_clk from the core period (1.25 and 10 times), so its workload at
0.909 ns runs them at 1.136 and 9.09 ns. The power check takes no clock
faster than the SDC's, so power fails and the IR drop cannot run:

::

    FAIL  power        3 of 5 items passed
            fail period/fabric_clk: the workload test=workload runs fabric_clk at 1.136 ns, and the mode func signs it off at 1.25 ns
            fail period/reg_clk: the workload test=workload runs reg_clk at 9.09 ns, and the mode func signs it off at 10 ns
    ERROR ir           0 of 1 items passed
            error run: the workload's power is not known

A wrapper testbench that sets the locked testbench's two periods back to the
grade's before either clock starts was tried as an extra bench, with
``[power] workload`` naming its run. The power check refused it (``power.workload
is plusargs, or one of the bench's runs``), since it takes only runs of the
main bench, and the wrapper was not kept. Both items are listed in
signoff/pending with estimates. The power check still writes its instance
table at the bench's clocks. Its sum with the grade's SRAM power (8 x 3.3 and
2 x 5.5 mW) is 99.39 mW for the frozen RTL (100.08 mW on the first layout),
an upper estimate, since the fabric and register domains run 10% fast in it.
The 1.0 GHz drop scaled with that power gives about 1.24% on VSS and 1.20%
on VDD, against the 2% limit. Neither is a sign-off figure.

Figures
-------

Slacks in ps from the whole runs (func and shift, each at SS, TT and FF);
slew, power and IR from the same runs and the own checks. The 1.1 GHz
column of the frozen RTL comes from its whole run's timing reports.

.. list-table::
   :header-rows: 1
   :widths: 31 17 17 17 18

   * - Figure
     - 1.0 GHz, first layout
     - 1.1 GHz, first layout
     - 1.0 GHz, frozen RTL
     - 1.1 GHz, frozen RTL
   * - setup, func SS / TT / FF
     - +134.1 / +301.7 / +353.2
     - +43.1 / +210.7 / +262.2
     - +124.0 / +294.4 / +345.3
     - +33.0 / +203.4 / +254.3
   * - setup, shift SS / TT / FF
     - +261.5 / +471.3 / +575.5
     - +170.5 / +380.3 / +484.5
     - +238.2 / +467.7 / +589.3
     - +147.2 / +376.7 / +498.3
   * - hold, func SS / TT / FF
     - +29.1 / +20.9 / +12.5
     - +29.1 / +20.9 / +12.5
     - +29.0 / +20.5 / +13.1
     - +29.0 / +20.5 / +13.1
   * - worst data slew at SS
     - 63.4 ps
     - 63.4 ps
     - 66.2 ps
     - 66.2 ps
   * - clock tree pins at SS (own check)
     - 46.4 ps
     - 46.4 ps
     - 46.5 ps
     - 46.5 ps
   * - power at TT on the workload
     - 91.19 mW
     - 100.08 mW (estimate)
     - 90.56 mW
     - 99.39 mW (estimate)
   * - IR drop, VDD / VSS
     - 1.11% / 0.98%
     - not run
     - 1.09% / 1.13%
     - not run (about 1.20% / 1.24%)
   * - SLVT share, clock wire on M6 and M7
     - 9.6%, 97.6%
     - the same layout
     - 9.1%, 97.0%
     - the same layout
   * - coverage, lines / branches
     - 99.8% / 98.8%
     - the same
     - 99.8% / 99.0%
     - the same
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - the same
     - 28 of 30 / 17 of 20
     - the same

Worst paths of the frozen RTL's layout: setup at SS is the gain product's
pair sum in stage 7 (slice 4, part3_s7[0] to product_high_s8[25]) at both
clocks; at 1.1 GHz the crossing from the fill FIFO's storage to beat_data
comes within 0.1 ps of it against its 909 ps bound. The project's own timing
on the grade run's SS extraction (``make path-classes`` with that SPEF) gives
the classes: gain product +32.9 ps, the lane's partial products +32.9 ps, the
decode loop +34.3 ps, the trackers +58.1 ps, the dark scale +60.2 ps, the
slice gates +122.1 ps. Hold at FF is +13.1 ps on map_tdata[42] into the fill
FIFO (on the first layout +12.5 ps on pix_in_data[4] into the lane's new
free-running input register). The worst data slew is 66.2 ps at a hold
buffer's input, 0.5 ps under release 1.1's bar of 66.7 ps.

Against the bars that release 3.0 will be held to, the frozen RTL's layout
meets at 1.0 GHz setup (+124.0 ps against +20), hold at FF (+13.1 against
+12), data slew (66.2 against 66.7 ps), clock tree pins (46.5 against 50),
SLVT (9.1% against 32%), clock wire (97.0% against 90%), power (90.56 against
94.9 mW), IR drop (1.13% against 2%) and 8 pixels a cycle, and at 1.1 GHz
setup (+33.0 against +20) and the same hold, slew, layer and SLVT figures.
The grade's IR drop is not judged. The hold and slew margins are thin.

`make gds THREADS=8` in a fresh clone of b84b5ed, with an empty build folder,
rebuilt the frozen RTL's final.def byte for byte (a7d30c49...aaddf218) in
5 min 54 s. Its GDS has the same 13,608,394 records, and only the dates in
the library header and the 300 cell headers differ. ``.ci/run`` in another fresh clone of b84b5ed with
an empty HOME passed in 19 min 49 s, with that build running beside it.

Not checked
-----------

The hand-off set was not built for this pass, and no view is timed at
1.1 GHz. The grade's power and IR figures are estimates from the power
check's instance table, not sign-off figures. No bench run has the grade's
own ratio of core to fabric clock.
