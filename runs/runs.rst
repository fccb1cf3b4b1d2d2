Runs
====

One row for each run that decided something. Slack is core_clk at SS unless the row says otherwise,
hold is the worst at FF, overflow counts global-route edges over capacity, and DRC counts router
violations (R) or sign-off DRC markers beyond a stock block's (D). Area is the standard-cell area after
the stage reached. The record of each run is the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 8 8 8 10 9 14

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - stand-in netlist, pins flush with the notch
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - 134 pins flagged
     - n/a
     - floorplan_notch_pins.rst
   * - first full netlist, repair_design only
     - placement
     - -64.4
     - -2.15
     - n/a
     - n/a
     - n/a
     - 13,385
     - place_first_netlist.rst
   * - first full netlist, setup repair after legalization
     - placement
     - +44.9
     - 0
     - n/a
     - n/a
     - n/a
     - 13,851
     - place_first_netlist.rst
   * - outline with a 28-row band
     - placement
     - +40.8
     - 0
     - n/a
     - n/a
     - n/a
     - 14,337
     - floorplan_outline_height.rst
   * - outline with a 90-row band (kept)
     - placement
     - +39.6
     - 0
     - n/a
     - n/a
     - n/a
     - 13,937
     - floorplan_outline_height.rst
   * - pins spread evenly, notch obstruction flush
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 865 R
     - n/a
     - route_pins.rst
   * - pins on tracks, notch obstruction removed, M6 and M7 at full capacity
     - detailed route
     - +19.7
     - 0
     - +5.3
     - 0
     - 0 R
     - n/a
     - route_pins.rst
   * - first whole sign-off run (RTL 5882e5d, MAP_FIFO_DEPTH 8)
     - sign-off
     - +44.7 func, -7.5 shift
     - -0.03 shift
     - +5.0
     - 0
     - 50 R, 249 D
     - 13,766
     - signoff_first_pass.rst
   * - slew margins, port buffers, test controls repaired, shift register-port budget, ECO stage
     - sign-off (electrical, slack, clocks, routing)
     - +34.2 func, +34.3 shift
     - 0
     - +8.3
     - 0
     - 0 R
     - n/a
     - electrical_slew.rst
   * - notch obstruction flush with strips at the inner-edge pins, 8-row grid via stacks, M8 at 10.8 um
     - sign-off (routing, drc, grid, ir)
     - +20.3 (route stage estimate)
     - 0
     - +5.5
     - 0
     - 0 R, 0 D
     - n/a
     - drc_grid_notch.rst
   * - whole sign-off at 10224f1 (new notch and grid, slew repair with the test controls freed only while repairing)
     - sign-off
     - +22.3 func, -51.4 shift
     - -0.39 shift
     - +6.9
     - 0
     - 0 R, 0 D
     - 14,186
     - electrical_slew.rst
   * - whole sign-off at fe1065f (test controls free in every flow stage), SIGNOFF PASS
     - sign-off
     - +23.7 func, +228.4 shift
     - 0
     - +6.3
     - 0
     - 0 R, 0 D
     - 14,280
     - signoff_final.rst
   * - ECO hold margin 12 ps on the fe1065f layout (slack, electrical, clocks and routing only)
     - sign-off (timing)
     - +23.6 func
     - 0
     - +13.3
     - 0
     - 0 R
     - n/a
     - eco_hold_margin.rst
   * - release 1.0 at f506159, make release from a clean checkout, SIGNOFF PASS at the release bars
     - sign-off
     - +23.6 func, +228.0 shift
     - 0
     - +13.3
     - 0
     - 0 R, 0 D
     - 14,394
     - release_1_0.rst
   * - current flow at 14b16bf with clock gating, global route and its repair
     - global route
     - +20.0
     - 0
     - +6.4
     - 0
     - n/a
     - 13,487
     - slice_regions.rst
   * - lane slices held to columns with 8 um channels (dropped)
     - global route
     - +26.5
     - 0
     - +5.8
     - 0
     - n/a
     - 14,172
     - slice_regions.rst
   * - delay cells for hold repair, setup margin 100 ps, hold margins 12 and 15 ps on the release 1.0 netlist (slack and electrical only)
     - sign-off (timing)
     - +40.1 func
     - 0
     - +12.5
     - 0
     - 0 R
     - 14,148
     - hold_repair.rst
   * - clock gating by synthesis (ICGx1), SRAMs fed from the nearest leaf, 91.40 mW (slack, electrical, clocks and power only)
     - sign-off (timing, power)
     - +35.5 func
     - 0
     - +12.9
     - 0
     - n/a
     - n/a
     - power_recovery.rst
   * - ICGx2 gates and measured slew margins, 89.49 mW (slack, electrical, clocks and power only)
     - sign-off (timing, power)
     - +37.9 func
     - 0
     - +12.4
     - 0
     - n/a
     - n/a
     - power_recovery.rst
   * - whole run at 2c831e1 with --record, delay cells for hold, SIGNOFF PASS, 89.07 mW
     - sign-off
     - +38.3 func
     - 0
     - +13.3
     - 0
     - 0 R, 0 D
     - 13,079
     - release_1_1.rst
   * - release 1.1 at 9fae2c9, make release from a clean checkout, SIGNOFF PASS at the release bars, 89.08 mW
     - sign-off
     - +41.2 func, +197.2 shift
     - 0
     - +12.7
     - 0
     - 0 R, 0 D
     - 13,092
     - release_1_1.rst
   * - revision 02 ECO trial 1, event term from active_correct_en's D input (own timing after the ECO's route)
     - ECO route
     - -14.4 func
     - n/a
     - +15.0
     - 0
     - n/a
     - n/a
     - eco_rev02.rst
   * - revision 02 ECO trial 4, 13 cells, whole run at 54a020b with --record, SIGNOFF PASS, 89.08 mW
     - sign-off
     - +41.2 func, +197.2 shift
     - 0
     - +12.7
     - 0
     - 0 R, 0 D
     - 13,093
     - eco_rev02.rst
   * - release 1.2 at fda3b93, make release from a clean checkout: release 1.1 rebuilt and the revision 02 ECO on it, SIGNOFF PASS at the release bars for both, frozen 8 of 8, 89.08 mW, 60 min 13 s
     - sign-off
     - +41.2 func, +197.2 shift
     - 0
     - +12.7
     - 0
     - 0 R, 0 D
     - 13,093
     - release_1_2.rst
   * - release 2.0 first layout, band of 78 rows, plain spare flops, clusters at whole-unit centroids (whole run stopped after gatesim when the layout was replaced)
     - sign-off
     - +32.4 func, +198.9 shift
     - 0
     - +13.1
     - 0
     - 0 R
     - 13,292
     - floorplan_2_0.rst
   * - release 2.0 second layout, band of 76 rows, scan-type spare flops, lane-pair clusters, whole run with --record, SIGNOFF PASS, 88.94 mW
     - sign-off
     - +50.5 func, +153.1 shift
     - 0
     - +13.2
     - 0
     - 0 R, 0 D
     - 13,160
     - floorplan_2_0.rst
   * - release 2.0 third layout, clusters moved clear of the SRAMs, whole run with --record at faa5366, SIGNOFF PASS, 88.65 mW
     - sign-off
     - +38.7 func, +205.0 shift
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 13,134
     - floorplan_2_0.rst
   * - release 2.0 at 233d3d7, make release from a clean checkout, SIGNOFF PASS at the release bars, record 17 of 17, 88.65 mW, 36 min 51 s
     - sign-off
     - +38.7 func, +205.0 shift
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 13,134
     - release_2_0.rst
   * - revision 03 ECO, second trial (acknowledge at the synchronizer's QN, decode from the OR5 by the west pins), sign-off's structure, equiv, placement, crossings, lvs, routing and clocks passed, frozen failed on the new clock sink; slew of 202.8 ps on the decode found on the stage's own SPEF afterwards
     - ECO, partial sign-off
     - n/a
     - n/a
     - n/a
     - 0
     - 0 R
     - 13,134
     - eco_rev03.rst
   * - revision 03 ECO, kept scheme (busy_seen, ID bit on the read value's AND5), whole run with --record, SIGNOFF PASS, 24 nets rerouted, no cell added or moved, 88.65 mW
     - ECO sign-off
     - +38.7 func, +205.0 shift
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 13,134
     - eco_rev03.rst
   * - release 2.1 at ed8d13d, make release from a clean checkout: release 2.0 rebuilt byte for byte and the revision 03 ECO, each SIGNOFF PASS at the release bars (ECO: frozen 17 of 17, goals 8 of 8, faults 2 of 2, record 17 of 17), 88.65 mW, 69 min 43 s
     - ECO sign-off
     - +38.7 func, +205.0 shift
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 13,134
     - release_2_1.rst
   * - 1.1 GHz trial A, revision 03 as released at 909 ps in release 2.0's box (52.42%), placement and tree
     - clock tree
     - +23.5 (tree, func SS at 909 ps)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1100_trial.rst
   * - 1.1 GHz trial B, gain product in four parts, slice gate without pix_in_valid, dark scale's addend and LOOKUP (53.50% in release 2.0's box)
     - clock tree
     - +21.6 (tree, func SS at 909 ps)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1100_trial.rst
   * - 1.1 GHz trial C, trial B with a 95% synthesis aim (not kept)
     - clock tree
     - +22.1 (tree, func SS at 909 ps)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1100_trial.rst
   * - release 3.0 first full pass at d82de56 (86 rows), whole runs of both grades: 1.0 GHz SIGNOFF FAIL (goals die area, record), 1.1 GHz SIGNOFF FAIL (power, ir under the bench's derived clocks), 91.19 mW at 1.0 GHz
     - sign-off
     - +134.1 at 1.0 GHz, +43.1 at 1.1 GHz
     - 0
     - +12.5
     - 0
     - 0 R, 0 D
     - 13,734
     - first_pass_3_0.rst
   * - release 3.0 first full pass of the frozen RTL at 2fe8a15 (84 rows), whole runs of both grades with --record: 1.0 GHz 29 passed, die-area goal open, record failed only on its stale pending row; 1.1 GHz SIGNOFF OPEN (power, ir pending), 90.56 mW at 1.0 GHz
     - sign-off
     - +124.0 at 1.0 GHz, +33.0 at 1.1 GHz
     - 0
     - +13.1
     - 0
     - 0 R, 0 D
     - 13,524
     - first_pass_3_0.rst
   * - release 3.0 grade's bench at its own clocks (0.91, 1.25 and 10 ns) at ed8b2e9: the 1.0 GHz cases pass 11 of 12 (missing_resets' source late after a fabric reset, no pixel error); the grade's cases 17 of 17
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_bench_1100.rst
   * - release 3.0 whole runs of both grades with --record on the frozen RTL's layout (a7d30c49...), c0aa2c9: 1.0 GHz SIGNOFF PASS (30 passed, 5 of 5 faults), 90.56 mW; 1.1 GHz SIGNOFF PASS (29 passed), 99.20 mW, IR 1.24%
     - sign-off
     - +124.0 at 1.0 GHz, +33.0 at 1.1 GHz
     - 0
     - +13.1
     - 0
     - 0 R, 0 D
     - 13,524
     - worst_paths.rst
   * - release 3.0 scratch power runs over the six mapped lines of the workload's second frame (not committed configurations): 1.1 GHz 106.16 mW, 1.0 GHz 96.75 mW (the judged workload figures are 99.20 and 90.56 mW)
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_3_0.rst
   * - release 3.0, make release THREADS=8 from a clean checkout of 27b2c01 (84 min 36 s): final.def a7d30c49... rebuilt byte for byte, 1.0 GHz SIGNOFF PASS (31 passed, 5 of 5 faults, record 17 of 17), 1.1 GHz SIGNOFF PASS (30 passed, record 17 of 17), own checks of both grades, hand-off set of both grades; 90.56 and 99.20 mW, IR 1.13% and 1.24%
     - release
     - +124.0 at 1.0 GHz, +33.0 at 1.1 GHz
     - 0
     - +13.1
     - 0
     - 0 R, 0 D
     - 13,524
     - release_3_0.rst
   * - release 3.0 README quick start in a fresh clone of 27b2c01 with an empty HOME: make gds (same final.def), floorplan, spare and picture checks, make signoff (1.1 GHz SIGNOFF PASS; 1.0 GHz faults in error on a full disk, then SIGNOFF PASS with room)
     - sign-off
     - +124.0 at 1.0 GHz, +33.0 at 1.1 GHz
     - 0
     - +13.1
     - 0
     - 0 R, 0 D
     - 13,524
     - release_3_0.rst
   * - release 4.0 area recovery trials on scratch copies of the RTL (six copies synthesized, four benched at both grades) and coverage and mutants on fc79cf9: 99.78% / 98.96%, 27 of 30 and 17 of 20; standard-cell area 9,626.3 to 8,594.1 um2
     - synthesis, bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,594 synthesized
     - area_recovery_4_0.rst
   * - release 4.0 first layout of the frozen RTL (60 rows, f622803), 1.0 GHz whole run with --record: SIGNOFF FAIL, 29 passed, crossings failed on scan chain 13, which the constraints timed on core_clk
     - sign-off
     - +123.2
     - 0
     - +13.7
     - 0
     - 0 R, 0 D
     - 12,117
     - first_pass_4_0.rst
   * - release 4.0 first full pass at 6208f2f (scan chains fixed by clock), whole runs of both grades with --record: 1.0 GHz SIGNOFF PASS (30 passed, 5 of 5 faults), 88.17 mW; 1.1 GHz SIGNOFF PASS (29 passed), 96.60 mW; own checks of both grades passed; data slew 68.9 ps over the release bar of 66.7
     - sign-off
     - +130.8 at 1.0 GHz, +39.8 at 1.1 GHz
     - 0
     - +13.2
     - 0
     - 0 R, 0 D
     - 12,145
     - first_pass_4_0.rst
   * - release 4.0 scan chains ordered by clock leaf behind the tree (edc03cd), on the first full pass's 4_place.odb, tree stage to finish: hold cells 5,096 to 2,021 (322.1 to 139.1 um2), 91.8% of hops within a leaf; setup at SS after the ECO round +37.0 to +11.3 ps as the setup repair behind the tree only sized, so the order was switched off
     - finish
     - +11.3 at the flow's 1.1 GHz SDC
     - 0
     - +15.05
     - 0
     - 0 R
     - 11,716
     - scan_order_4_0.rst
   * - release 4.0 setup repair kept to failing paths and slew repaired again after placement's setup repair (ccd66ce, ECO margin 17%), scratch layout from the first pass's placement, judged by sign-off's slack and electrical checks at 1.1 GHz: the repair behind the tree resized 27 cells and inserted no setup buffer (8,367 before); data slew 64.2 ps
     - sign-off, slack and electrical only
     - +37.3 at 1.1 GHz
     - 0
     - +13.6
     - 0
     - not run
     - 12,157
     - setup_repair_4_0.rst
   * - the same with the ECO's last slew margin at 27% (58.4 ps): 99 slew buffers in its second round, several on critical paths
     - sign-off, slack and electrical only
     - +3.0 at 1.1 GHz
     - 0
     - +13.6
     - 0
     - not run
     - n/a
     - setup_repair_4_0.rst
   * - scan chains ordered by clock leaf with the fixed setup repair, ECO margins 27% (no setup repair after it), 17% and 21% (setup repair after it), and 17% with wires cut at 35 um at placement: data slew 62.3, 65.5, 65.5 and 64.3 ps
     - sign-off, slack and electrical only
     - -25.8, +37.7, +34.3 and +7.9 at 1.1 GHz
     - 0
     - +12.9 to +13.0
     - 0
     - not run
     - 11,896 (17%)
     - setup_repair_4_0.rst, scan_order_4_0.rst
   * - scan order with the ECO's step for long M6 and M7 runs (4c65b7a, final.def c6ebfe81...): one port buffer sized from BUFx2 to BUFx4f; data slew 64.1 ps; hold cells 2,319 (158.3 um2) against 5,726 in stitched order
     - sign-off, slack and electrical only
     - +37.7 at 1.1 GHz
     - 0
     - +12.9
     - 0
     - not run
     - 11,896
     - setup_repair_4_0.rst, scan_order_4_0.rst
   * - release 4.0 whole runs of both grades with --record on final.def c6ebfe81... (layout at 4c65b7a, main build folder): 1.0 GHz SIGNOFF PASS (30 passed, faults 5 of 5), 88.13 mW; 1.1 GHz SIGNOFF PASS (30 passed, faults 2 of 2), 96.55 mW; own checks of both grades passed; data slew 64.1 ps; make signoff 66 min
     - sign-off
     - +128.7 at 1.0 GHz, +37.7 at 1.1 GHz
     - 0
     - +12.9
     - 0
     - 0 R, 0 D
     - 11,896
     - release_4_0.rst, setup_repair_4_0.rst
   * - release 4.0: make release THREADS=8 from a fresh clone of f626391 with an empty build folder and HOME, final.def c6ebfe81... byte for byte: both grades SIGNOFF PASS at the release bars (31 passed each, record 17 of 17), own checks of both grades and the hand-off set (25 views), 67 min 21 s
     - release
     - +128.7 at 1.0 GHz, +37.7 at 1.1 GHz
     - 0
     - +12.9
     - 0
     - 0 R, 0 D
     - 11,896
     - release_4_0.rst, handoff_4_0.rst, worst_paths.rst
   * - release 4.1 planted fault trials after a fabric reset on scratch copies of the RTL at 3948cfc (13 candidates, the twelve cases of both grades each), then the bench of both configurations on copies with each kept fault: 1.0 GHz bench 17 of 17 with either, 1.1 GHz 14 of 17 (fabric_reset, reset_min and missing_resets fail)
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_bench_1100.rst
   * - release 4.1 faults runs of the 1.1 GHz configuration at 713a76a and, with the comments wrapped, 4e5980a (1 min 43 s and 1 min 44 s): 4 of 4 each, the Rice parameter fault caught by fabric_reset at beat 304 and the bit position fault by missing_resets at beat 106, clean copy's bench 17 of 17
     - faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_bench_1100.rst
   * - release 4.1 trial: clock trunk nets held to M6 and M7 in detailed routing and the ECO round, on release 4.0's placement and tree (5_cts.def the same, final.def 0fb2e900...): fabric_clk 98.1%, reg_clk 99.2%, core_clk 99.4% on M6 and M7
     - layout (flow timing)
     - +26.5 (ECO round)
     - 0
     - +15.0 (ECO round)
     - 0
     - 0 R
     - 20,484 with the SRAMs (flow)
     - clock_layers_4_1.rst
   * - release 4.1 trial: driver buffers on long gate-driven nets before placement's first slew repair (140 nets), with the clock layer hold; hold cells 2,450; data slew 64.9 ps
     - sign-off, slack and electrical only
     - +39.0 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R
     - 20,494 with the SRAMs (flow)
     - long_runs_4_1.rst
   * - release 4.1 candidate (layout at 7c3d609, final.def 13442775...): driver buffers on long gate-driven nets after placement's first slew repair (39 nets), with the clock layer hold; hold cells 2,249; data slew 64.4 ps; make slew-gap largest gap 5.29 ps
     - sign-off, slack and electrical only
     - +37.0 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R
     - 20,483 with the SRAMs (flow)
     - long_runs_4_1.rst, clock_layers_4_1.rst
     - release_4_0.rst, handoff_4_0.rst
   * - scan hops held short, first run (59ace6a): chains loop from their ports, walk polished with a cost on hops over 10 um; tree-stage slew buffers 126 (206), 65 on SI alone (117); hold cells 2,412 (164.3 um2) against 2,319; data slew 64.4 ps; layout 92 s, sign-off 334 s
     - sign-off, slack and electrical only
     - +38.5 at 1.1 GHz
     - 0
     - +13.0
     - not reported
     - 0 R
     - 11,895
     - scan_hops_4_1.rst
   * - scan hops held short, second run (643d8f2): as the first, with a cost of 3 um for each ps that a hop's capture leaf is clocked late and leaves of one parent net together; tree-stage slew buffers 125, 63 on SI alone; hold cells 2,345 (160.2 um2); data slew 64.2 ps; shift setup +197.9 ps; layout 59 s, sign-off 301 s; not kept
     - sign-off, slack and electrical only
     - +35.5 at 1.1 GHz
     - 0
     - +13.3
     - not reported
     - 0 R
     - 11,891
     - scan_hops_4_1.rst
   * - scan hops held short switched off (scan_chain_loops 0, scan_hop_limit 0): make cts route eco finish rebuilt release 4.0's 5_cts.def b80239a5... and final.def c6ebfe81... byte for byte, 64 s
     - finish
     - +26.75 (ECO round)
     - 0
     - +15.04 (ECO round)
     - not reported
     - 0 R
     - 11,896
     - scan_hops_4_1.rst
   * - README quick start as written, from a fresh clone of 3948cfc with an empty HOME: make gds (3 min 45 s, final.def c6ebfe81... byte for byte), make check-floorplan check-spares picture (36 s, all PASS), make signoff (48 min 12 s, both grades SIGNOFF PASS with 31 passed, own checks passed); the README's build size, times and verdict line corrected
     - sign-off
     - +128.7 at 1.0 GHz, +37.7 at 1.1 GHz
     - 0
     - +12.9
     - 0
     - 0 R, 0 D
     - 11,896
     - quick_start_4_1.rst
   * - release 4.1, first release run: make release THREADS=8 from a fresh clone of 6d17564 with an empty build folder and HOME, final.def 13442775... byte for byte the candidate: both grades SIGNOFF PASS at the release bars (31 passed each, faults 5 of 5 and 4 of 4, record 17 of 17 against release 4.0's figures), own checks of both grades and the hand-off set (25 views, LEF unchanged), 56 min 24 s
     - release
     - +128.0 at 1.0 GHz, +37.0 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 11,894
     - release_4_1.rst, handoff_4_1.rst, worst_paths.rst
   * - release 4.1 whole runs of both grades with --record on final.def 13442775... (main build folder, built at 7c3d609): 1.0 GHz and 1.1 GHz SIGNOFF PASS (30 passed each, the record check not applicable under --record), figures the same as the release run at 6d17564, own checks of both grades passed; runs/signoff.csv now holds release 4.1's figures
     - sign-off
     - +128.0 at 1.0 GHz, +37.0 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 11,894
     - release_4_1.rst
   * - release 4.1 at 81d4554, stopped: make release THREADS=8 from a fresh clone with no lock folder beside it, final.def 13442775...: 1.0 GHz SIGNOFF PASS with 30 passed and the lock check not applicable (nothing to compare); stopped in its 1.1 GHz run and run again with the lock folder in place
     - sign-off
     - +128.0 at 1.0 GHz
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 11,894
     - release_4_1.rst
   * - release 4.1 at 81d4554: make release THREADS=8 from a fresh clone with an empty build folder and HOME, final.def 13442775... byte for byte the first release run's: both grades SIGNOFF PASS at the release bars (31 passed each, lock 3 of 3, faults 5 of 5 and 4 of 4, record 17 of 17 against release 4.1's recorded figures), own checks of both grades (clock slew at SS, TT and FF) and the hand-off set (25 views, every checksum the first release run's but the dated GDS and SPEF), 1 h 27 min 39 s
     - release
     - +128.0 at 1.0 GHz, +37.0 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 11,894
     - release_4_1.rst, handoff_4_1.rst, handoff_manifest.txt
   * - README quick start as written, from a fresh clone of 81d4554 (release 4.1) with an empty HOME: make gds (7 min 2 s, final.def 13442775... byte for byte), make check-floorplan check-spares picture (1 min 6 s, all PASS), make signoff (80 min 28 s, both grades SIGNOFF PASS with 31 passed, own checks passed); the README's times corrected
     - sign-off
     - +128.0 at 1.0 GHz, +37.0 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 11,894
     - quick_start_4_1.rst
   * - frame-numbered RTL at 4355f69, layout with no setup margin in the ECO round; sign-off slack, corners and clocks checks at 1.1 GHz
     - sign-off (timing checks)
     - +2.2 in the ECO round, +5.5 at sign-off, both at 1.1 GHz
     - 0
     - +13.2
     - 0
     - 0 R
     - n/a
     - map_frames.rst
   * - frame-numbered RTL at e5ba642, layout with no setup margin in the ECO round
     - ECO round
     - +21.3 at 1.1 GHz
     - 0
     - +15.0
     - 0
     - 0 R
     - n/a
     - map_frames.rst
   * - frame-numbered RTL at 2d80729, layout with no setup margin in the ECO round
     - ECO round
     - +0.1 at 1.1 GHz
     - 0
     - +15.0
     - 0
     - 0 R
     - n/a
     - map_frames.rst
   * - frame-numbered RTL at 2d80729 with the ECO round's 25 ps setup margin (3d85f83), final.def e35f6353...: whole runs of both grades with --record, both SIGNOFF PASS with 30 passed, and every own check passing; CI's floorplan check then failed at 52.52% utilization
     - sign-off
     - +120.6 at 1.0 GHz, +29.6 at 1.1 GHz
     - 0
     - +13.5
     - 0
     - 0 R, 0 D
     - 12,006
     - map_frames.rst
   * - the same with the spare mix halved (5d7a75f), final.def da2540df...: whole runs of both grades with --record, both SIGNOFF PASS with 30 passed, floorplan check and every own check passing
     - sign-off
     - +120.5 at 1.0 GHz, +29.5 at 1.1 GHz
     - 0
     - +12.4
     - 0
     - 0 R, 0 D
     - 12,007
     - map_frames.rst
