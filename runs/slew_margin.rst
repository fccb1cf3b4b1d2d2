Slew margins measured against sign-off's extraction
===================================================

The flow repairs slew three times, and each time keeps a share of the 80 ps data transition limit in
hand. It keeps 20% after placement and after the clock tree, both on the placement estimate, 15% on
the global routes and 10% in the ECO round, which reads the route stage's own extraction. No
measurement lay behind these shares. In release 1.0 the slew repairs added 16,283 buffers after
placement, 21 after the tree, 13 on the global routes and none in the ECO round. How far each
stage's slew estimate falls short of sign-off's extraction at SS was measured on the release 1.0
layout, so that each margin can follow from a measured gap.

Method
------

``make slew-gap`` times nine sessions, one at a time on 4 threads, and compares them in Python.
Each session reads the SS libraries, a layout database and the functional constraints with the test
controls free, as the flow does, then one source of parasitics, and writes the slew of every pin
(the worse of rise and fall). The reference session reads sign-off's SS extraction on the final
database. Sign-off's SS, TT and FF extractions are one and the same file, because the kit has one
set of extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Session
     - Database
     - Parasitics
   * - signoff
     - final.odb
     - sign-off's SS.spef (the reference)
   * - final_placement
     - final.odb
     - placement estimate
   * - final_global
     - final.odb
     - global route made in the session, then its estimate
   * - final_flow
     - final.odb
     - the flow's own extraction of the same wires (7_eco.spef)
   * - place, cts
     - 4_place.odb, 5_cts.odb
     - placement estimate, ideal clocks for placement, the tree's wire values for the clock tree
   * - global
     - 6_1_global_route.odb
     - estimate from the global routes saved with the database
   * - eco_input
     - 6_route.odb
     - the route stage's extraction (6_route.spef)
   * - eco_view
     - 6_route.odb
     - 6_route.spef, then the ECO round's setup and hold repairs, up to its slew repair

Only data pins are compared, since the clock pins have their own 50 ps limit. A pin counts when both
sessions have it on a net of the same name, with the same pins on the same cells. The statistics
are taken over the pins that read above 50 ps in sign-off's extraction, since only those come near
the limit. The gap of a pin is its extracted slew less its estimate.

The comparison was made in three ways. On the final layout only the parasitics differ, so these rows
measure the estimate itself. On each stage's own database the rows show what that stage's repair
actually read, on the nets that no later stage changed. The ECO round, however, repairs slew after
its own hold repair, so its slew repair reads nets that it has just changed, which no saved database
holds. The eco_view session replays the round's repairs up to that point, taking the hold margin from
the ECO script itself. It ends with exactly the final netlist (every data pin of the final layout is
matched), and the 2,209 hold buffers and 345 resized cells of the release run.

Each session reads the same worst setup slack at SS as the stage printed in its own log (44.19,
31.85, 22.75 and 27.64 ps for placement, clock tree, global route and the ECO input), so the
sessions see what the stages saw. On sign-off's extraction the project's timing reads the worst data
pin (slice[2].u_slice._366_/B2) at 71.01 ps, where sign-off's own report gives 71.17 ps. In a one-off
comparison of the register clock pins, outside ``make slew-gap``, the two differed by -0.09 to
+0.16 ps. Below, 0.2 ps is added for this difference.

The run was ``make slew-gap`` at 7d47d5f, on a build folder holding copies of the release 1.0
databases, the flow's two extractions, the kit copies and sign-off's SS.spef. It took 2 min 4 s
and 2.7 GB at most, and wrote ``build/slew_gap/report.txt``.

Results
-------

The gaps in ps, over the data pins above 50 ps at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 36 9 9 9 9 9 9 10

   * - Estimate
     - Pins
     - Median
     - p95
     - p99
     - p99.9
     - Max
     - Max share
   * - placement estimate, final layout
     - 2,055
     - -1.13
     - 0.96
     - 2.81
     - 10.26
     - 11.59
     - 14.5%
   * - placement stage (4_place)
     - 1,841
     - -0.16
     - 9.08
     - 15.68
     - 18.98
     - 19.03
     - 23.8%
   * - clock tree stage (5_cts)
     - 1,926
     - -1.07
     - 0.90
     - 1.94
     - 10.40
     - 11.59
     - 14.5%
   * - global-route estimate, final layout
     - 2,055
     - -1.11
     - 0.28
     - 3.68
     - 8.46
     - 10.50
     - 13.1%
   * - global route stage (6_1_global_route)
     - 1,986
     - -1.10
     - 0.21
     - 2.09
     - 7.65
     - 10.29
     - 12.9%
   * - ECO input (6_route.spef)
     - 1,986
     - -0.80
     - -0.08
     - 2.46
     - 4.12
     - 4.27
     - 5.3%
   * - ECO round ahead of its slew repair
     - 2,055
     - -0.79
     - 0.00
     - 3.40
     - 12.61
     - 12.97
     - 16.2%
   * - the same, nets that the round changed
     - 69
     - 0.04
     - 11.95
     - 12.91
     - 12.96
     - 12.97
     - 16.2%
   * - flow extraction of the final wires
     - 2,055
     - -0.81
     - -0.03
     - 2.34
     - 4.27
     - 4.46
     - 5.6%

The share is of the 80 ps limit (so 0.8 ps per percent), and the report gives it for every
percentile. For most pins the estimates read slightly high, and the gap is in the tail. The largest
gap in ps does not grow with the slew. In a one-off binning of the same dumps over all compared
pins, by estimated slew in steps of 8 ps from 16 to 56 ps, the largest gap of each bin was 10.3 to
12.2 ps for the placement estimate and 8.5 to 12.3 ps for the global routes. A gap in ps, taken as
a share of the limit, is therefore the measure for a margin. Relative to the estimate the same gaps
look much larger on pins with a low estimate (up to 28% for the placement estimate).

The placement stage's row is high because the clock tree stage moved its cells. Its largest gaps,
19 ps, are at the loads of net121070, whose cells the legalization after the tree spread apart. Only
43,156 data pins sit on nets whose cells never moved after placement, 33 of them above 50 ps, and
there the gap is at most 1.1 ps. The clock tree stage repairs again with the same estimate and
margin, and its row equals the final-layout row, so the placement estimate's own gap is 11.6 ps.

The ECO round's rows differ from its input. On the nets that it reads from the route stage's
extraction the gap is at most 4.3 ps. On the nets whose driver its hold repair sized down, its own
view is up to 13 ps low. The largest are net143261 (load_slew144848 from BUFx3 to BUFx2, 49.9 ps in
the round's view and 62.9 ps in sign-off's extraction), net110459 (BUFx10 to BUFx4) and net115557
(BUFx16f to BUFx4). The worst pin at sign-off is on such a net too. Its driver load_slew144849 went
from BUFx3 to BUFx2, and the round read the pin at 65.0 ps against 71.0 ps in sign-off's extraction.
The 12,898 data pins on nets that the round changed are not in the ECO input row, which is why the
replay was added. How the round models a net whose driver it resizes was not examined.

Sign-off against the project's own extraction
---------------------------------------------

The layout settings state that sign-off reads routed slews about 5% above the project's own
extraction. On the same final wires this holds only in the tail. At the median, sign-off reads 1.5%
below the project's (-0.81 ps), and only about the top 5% of pins reads higher, by at most 4.46 ps
(at load_slew110479/A) or 8.4%. Sign-off's nets carry 14% less capacitance than the project's at the
median, and between 34% and 5% less for 90% of the nets. Its extraction also sets a resistance on
every via, which the project's leaves at zero because the kit's technology LEF gives the cuts none.
Which nets the via resistance moves most was not checked. The route stage's extraction against
sign-off, on the nets that the ECO round left alone, gives the same picture (-0.80 ps median, 4.27 ps
at most).

Margins that the gap supports
-----------------------------

A margin has to cover the largest gap measured for its estimate, the 0.2 ps by which sign-off's
timing reads above the project's, and a safety of 2 ps. The safety is about the step between the
99.9th percentile and the maximum in the estimates' tails here (1.3 ps for the placement estimate and
2.0 ps for the global routes), so a layout whose tail reaches one step further still passes. The
binning above found no gap beyond 12.3 ps at estimates from 16 to 56 ps, which is inside that safety
for both estimates. The sum, as a share of 80 ps, is rounded up to a whole percent. The largest gap
is taken, not a percentile, because nothing follows the ECO round and the earlier stages should leave
it little to do. Covering all but the three largest gaps would allow 14% at placement and 13% on the
global routes, and leave those pins to the next repair.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Repair
     - Now
     - Largest gap
     - Gap + 2.2 ps
     - Supported
   * - placement and clock tree
     - 20%
     - 11.59 ps
     - 13.79 ps, 17.2%
     - 18%
   * - global route
     - 15%
     - 10.50 ps
     - 12.70 ps, 15.9%
     - 16%
   * - ECO, nets read from the extraction
     - 10%
     - 4.27 ps
     - 6.47 ps, 8.1%
     - 9%
   * - ECO, nets whose driver it resizes
     - 10%
     - 12.97 ps
     - 15.17 ps, 19.0%
     - 19%

The placement margin can come down from 20% to 18%. The rule puts the global route margin at 16%,
one point above today's 15%, which covered every gap measured with 1.3 ps to spare. The ECO round is
the last repair, and one margin serves all its nets, so as the flow stands it needs 19%. In release
1.0 the round's own view had 19 data pins above the 64.8 ps that such a margin leaves. If the
round's resized nets were timed on extracted wires before its slew repair, 9% would do. Neither
change has been made.

Failures on bad input
---------------------

The measurement stops with an error, never a report, when it cannot read a figure. With the same
commit it was given three bad inputs. With no SS.spef where the sign-off folder should hold it::

    FAIL slew gap: missing input: /var/cache/wt_build/slew/signoff/none/parasitics/SS.spef

With SS.spef cut in the middle of a net, the reference session stopped on the syntax error at the
end of the file::

    FAIL slew gap: session signoff ended with 1, see build/bad/cut/out/dumps/signoff.log:

With SS.spef cut after a whole net, a tenth of its lines short, so that many nets had no
parasitics::

    FAIL slew gap: build/bad/nets/out/dumps/signoff.tsv: 15681 nets with loads have no parasitics, such as u_fill._0921_

``tests/slew_gap_test.py``, run by ``make check-selftest``, feeds the report small dumps and checks
that it passes them and fails on an unread slew, a cut dump and a missing SPEF.

Not measured
------------

Everything here comes from one layout, and another netlist or floorplan can have a longer tail. No
layout was run with the supported margins, so their buffer count, power and timing are not known,
and no sign-off check was run for this record. Sign-off's slews were read by the project's own timing
on sign-off's extraction, and the two timers were compared only at the worst pin and, once, at the
register clock pins. Only the functional constraints with the test controls free were used, at SS.
The shift mode, case analysis on the test controls and the TT and FF corners were not measured, and
neither were pins below 50 ps at sign-off or the clock pins. The replayed ECO round reads the larger
of the SS and FF slew at each pin, because its hold repair needs both corners. On the route stage's
database that read at most 0.11 ps above SS alone, in a one-off run.

Margins in use
--------------

The flow took the supported margins for release 1.1: 18% at placement and behind the tree, 16% on
the global routes and 19% in the ECO round. On the clock-gated layout, sign-off then read 75.0 ps at
the input of a BUFx16f behind a hold cell that the ECO round had added, a net that the round timed
on estimated wires, as measured above. The ECO stage now ends with a second round on its own
extraction, whose gap to sign-off's was at most 4.5 ps. Its margin of 17% is set to keep sign-off's
worst data slew near release 1.0's 71.2 ps rather than only under 80 ps, and sign-off read 66.7 ps
after it (runs/power_recovery.rst).
