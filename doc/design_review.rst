============================
fpn_corrector design review
============================

The plan was reviewed against the requirements alone before any design work,
by working concrete cases through it and recomputing its budgets. That review
found DR-1 to DR-12. The refined specification was reviewed again in the same
way and five more cases were found, SR-1 to SR-5. SR-6 came out of a
scratch testbench run made while answering surviving mutants. The clock
gating of release 1.1 was reviewed the same way against the requirements and
the plan, and CG-1 to CG-6 are its findings. The revision 02 change of
release 1.2 (the missing-map rule and the ID, made as an ECO) was reviewed
against the specification, the plan and the RTL patch, with scratch
simulations of the patched RTL, and ECO-1 to ECO-6 are its findings. For
release 2.0, the plan's Release 2.0 section, the fold-in of revision 02, the
layout scripts and the first layout of the new outline (78 rows) were read
against the specification and the requirements, with the placed and routed
DEFs parsed, and R2-1 to R2-13 are its findings. For the revision 03 ECO of
release 2.1 (TRACK_RESTART acting once, made in metal with the spare gates),
the plan's Revision 03 ECO section, the patched interface document, the RTL
patch, the ECO's scripts and configuration and the ECO's
first layout were read against the specification, with both netlists parsed,
the ECO's gate cones evaluated against the RTL on random vectors and the
patched RTL simulated in a scratch testbench, and R3-1 to R3-11 are its
findings. For release 3.0 (the 1.1 GHz grade), the plan's Release 3.0
section, the grade's configuration and SDCs, the RTL changes for speed and
the sign-off reports of the first full pass were read against the
specification and the grade's requirements, and R4-1 to R4-7 are its
findings. A second review of release 3.0 read the specification, the plan's
Release 3.0 section, the testbench change, the grade's cases and generator,
the whole sign-off runs of both grades with --record on the frozen RTL's
layout, and the hand-off scripts with a set built from the first pass. It
rebuilt the testbench before and after its change, ran all twelve 1.0 GHz
runs on both (the same logs but for wall-clock lines), ran the grade's
runs at the grade's clocks, and tried longer frames and exact checks in
scratch copies of the generator. R4-8 to R4-17 are its findings. For
release 4.0 (area recovery), a review read the specification, the plan's
Map store, Decoders and FIFOs, Sizes and margins and Release 4.0 sections,
the RTL diff against release 3.0, the area records and the decoder unit
test, and the first 1.0 GHz sign-off run of the new layout. It worked
through the fetch latency cycle by cycle, codes crossing a word at every
offset and slot phase, lines with 8 and 9 escapes, reads in flight at a
block end, a flush and a restart, a core reset in mid-block with reads
open, the pre-fill in 128 idle cycles and the 1.1 GHz source allowance,
partly in scratch runs of the unit test and of the top-level testbench on
both releases' RTL. R5-1 to R5-6 are its findings. For release 4.0's
layout closure, a fresh review read the plan's Release 4.0 section, the
interface, the integration notes, the README, the release notes, the run
records of the setup repair, the scan order, the first pass and the grade's
bench, the changed flow scripts and the grade's configuration. It timed the
final layout's sign-off extraction in scratch copies (slews over 55 ps, long
M6 and M7 runs against the flow's extraction, the traced lane paths),
parsed both releases' DEFs for outline, pins and straps, and read the
hand-off comparison and both grades' fault logs. R5-7 to R5-14 are its
findings. For release 4.1, a fresh review read the layout changes, the
per-clock check and its self-test, the worst-path record and every figure
of the README, the release notes, the integration notice and the release
record against the release run. It ran the clock-layer check on both
release layouts and on cases of its own, and the ECO's long-run step with
a lowered target in a scratch session. R5-15 to R5-26 are its findings.
After release 4.1, three faults at the map port and the resets (R6-1 to R6-3)
led to frame numbers on the map blocks. A review of that change read the
requirements and the changed sections of the plan and the interface, and
worked late, missing, extra, dropped and cut blocks, frames without mapped
lines, sources that fall behind, resets at every point of a frame and the
number wrap through them by hand, without tools. R6-4 to R6-12 are its
findings. The split gain product was proved equal to the two-part one for
every difference and gain by a SAT proof in a scratch copy, and a random
lane-level comparison, a four-state simulation of the RTL with unknown data
and flags while pix_in_valid is low (latency 10 on every beat, no unknown
output) and a random comparison of the old and new dark scale showed no
fault. The
cases that showed no fault were the frame switch of the active set
(CORRECT_EN 0 to 1 and 1 to 0, an optical-black first row, a frame start
while the scale still computes), a commit that the core takes in the first
cycle of a line or the cycle before, each reset alone with correction off and
on, and the other STATUS events. None of those fires on every line with
correction off, so the new rule covers MAP_MISSING and MISSING_COUNT alone.
BLACK_SAT can set on every optical-black row, but only from the black level
and the configuration. Every fix below is part of
*fpn_corrector plan* and *fpn_corrector interface*. The "Covered by" column
names the bench run (a +test plusarg of the self-checking testbench) or flow
run that shows each fix.

Every bench run named below exists and passes at commit 5882e5d. The
sign-off run limited to its lock, design, bench and coverage checks passed
15 of 15 bench items, with 99.6% of lines and 98.5% of branches covered. The
mutant check of sign-off at commit d902783 caught 27 of 30 mutants over all
logic and 16 of 20 over the control logic. make xcheck, the four-state
simulation, exists and passes. DR-9 and DR-12 are covered by the placement
run with the 90-row band in runs/floorplan_outline_height.rst, in which the
placement stage's grid check passed on both supplies and the quarters ended
at 75% (north-west), 55% (south-west) and 41% (south-east). The sign-off
grid and IR drop checks that DR-9 also names passed in the release 1.0 run
(runs/release_1_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With a 128-bit buffer the decoder skipped every slot in which more
       than 64 bits were held, and at 16 bits a cycle a skipped slot is
       never made up. A legal k = 0 line repeating eleven 1-bit codes and
       eight 16-bit codes stalled 40 to 43 cycles, about 30 underruns a line.
     - high
     - The buffer holds four words (256 bits) ahead of the 32-bit window and
       reads whenever a word fits, counting words in flight. That covers up
       to 8 cycles of fetch latency.
     - +test=workload, +test=escapes
   * - DR-2
     - FIFOs fed over a registered credit link were refilled three or more
       cycles after a pop, settled at D - 2, and the 10th escape of a line
       underran although D = 12 was promised.
     - high
     - Decoder and FIFO both sit in the lane slice. The bank read bus carries
       the distance, which costs fetch latency (DR-1) instead of FIFO
       entries.
     - +test=escapes
   * - DR-3
     - An underrun used the defaults but popped nothing, so the rest of the
       line took its neighbour's maps, and the leftover value shifted every
       later line until a core reset.
     - high
     - A missed value counts as popped and the late value is dropped.
       Decoders and FIFOs are flushed at every line end.
     - +test=escapes
   * - DR-4
     - One slot counter for all banks let the fill write one beat every
       second cycle, 1.0 word a cycle against the stream's 1.6, so large
       blocks fell further behind every line.
     - high
     - Bank pair p runs its slot schedule p cycles late, so one beat is
       written every cycle (2.0 words).
     - +test=workload
   * - DR-5
     - After a core or fabric reset alone in mid-frame the store resumed in
       mid-block, read code words as headers, and corrected every later frame
       with maps about a hundred lines off.
     - high
     - After either reset the fill discards beats until map_tuser. Block ends
       come from map_tlast, a block whose header count disagrees is dropped
       and flagged, and at a frame start stored blocks are dropped until the
       marked one.
     - +test=core_reset, +test=fabric_reset, +test=blocks, +test=reset_min
   * - DR-6
     - Clock gates on the register block, decoders and lanes kept the
       synchronous resets from their registers, left enables unknown in
       four-state simulation, and held a line's last beats for 128 cycles.
     - high
     - Every gate's enable is ORed with its domain's synchronized reset, and
       a lane's gate stays open while any pipeline stage holds a valid beat.
     - make xcheck (four-state simulation), +test=line_errors,
       +test=reg_reset
   * - DR-7
     - A short first optical-black row (300 beats) marked the tracker as
       written, so columns 2,400 to 4,095 were corrected from power-up SRAM
       contents for several frames. A 520-beat row wrapped onto words 0 to 3.
     - high
     - The tracker stays unprimed until one complete 512-beat row without a
       gap has been written, and beats past 511 never reach it.
     - +test=tracker
   * - DR-8
     - Black held as a plain unsigned 12.4 value wrapped above 4,095 DN, so a
       level of 4,200 DN was stored as 104 DN.
     - high
     - Black is BLACK_BASE plus a 12.4 offset. Writes and updates saturate
       and set BLACK_SAT.
     - +test=tracker
   * - DR-9
     - The grid had M8 straps parallel to the rails and M5 only over the
       SRAMs, so about 35 of every 37 rails had no path to M9 and the flow
       would stop on an unconnected supply.
     - high
     - Vertical M5 straps run across the whole core and tie the rails. Vias
       cross M6 and M7 only where M5 and M8 straps cross.
     - placement run with the grid check (make place), signoff grid and ir
       at 2%
   * - DR-10
     - Blocks of 64 groups needed all of the stream. A source idle one beat
       in 64 fell 10 cycles behind a line, and after about 35 lines a decoder
       read a ring word left from an older block with no underrun counted.
     - medium
     - Blocks are at most 56 groups (87.5% of the stream). A block enters the
       queue only when it is completely written, so a decoder never reads a
       group that has not been written.
     - +test=blocks
   * - DR-11
     - The tracker update rounded toward minus infinity, so black settled
       about 2 DN low at s = 6 and every pixel came out that much too bright.
     - medium
     - Rounding was added before the shift. It has since been replaced by the
       dither of SR-4, whose mean has the same effect.
     - +test=workload, +test=tracker
   * - DR-12
     - The north-west quarter held eight banks, sixteen decoders, the fill
       FIFO and the registers, about 71% of its area, and the channels did
       not fit in its 102.6 um.
     - medium
     - Decoders and FIFOs moved into the lane slices, which leaves the
       quarter to the store, fill, registers and control (planned at about
       60%).
     - per-quarter utilization report of the placement run (make place,
       scripts/utilization)
   * - SR-1
     - After a fabric reset in mid-frame the first block kept is the next
       frame's marked block. Selection used it for the wrong line or dropped
       it, and the maps never realigned.
     - high
     - A marked block that is not due at its line start stays selected and
       waits for the next frame start, where it serves line 0.
     - +test=fabric_reset
   * - SR-2
     - A FIFO of D entries absorbed only D - 1 escapes in a line, because a
       pop cannot take a value written in the same cycle, and one miss lost
       the rest of the line.
     - medium
     - Fixed in part. The pre-filled output register restores D escapes,
       so with D = 8 the FIFO absorbs exactly 8. Beyond D the rest of the
       line in that substream is lost, which is now the specified behaviour,
       because the decoder delivers one value a cycle and cannot catch up.
     - +test=escapes
   * - SR-3
     - A dropped block shifted every later line of its frame onto the wrong
       map.
     - high
     - Every block ended by map_tlast, kept or dropped, gets its index within
       the frame, and a block serves only the mapped line of that index, so
       a lost block costs its own line.
     - +test=blocks
   * - SR-4
     - With a fixed rounding term, updates smaller than half a step rounded
       to zero, so the tracked black stopped short of the true level.
     - medium
     - Each lane adds the low s bits of its own LFSR before the shift, so the
       expected step equals the error over 2^s.
     - +test=tracker
   * - SR-5
     - A COMMIT written while the core side was in reset was acknowledged
       and lost.
     - high
     - Staged-register and COMMIT writes wait without an acknowledge while
       the core side of the configuration crossing is in reset, as they do
       while COMMIT is busy.
     - +test=core_reset, +test=config, +test=reset_min
   * - SR-6
     - The interface promised lines without underruns whenever a block
       arrived before the previous mapped line ended, but the decoders
       pre-fill their FIFOs in the idle cycles before a line. With 16 idle
       cycles every beat of the next mapped lines missed its values, and
       with 24 they were exact.
     - low
     - No RTL change. The condition now requires the 640-cycle line slot of
       the sensor (at least 128 idle cycles before a mapped line), which the
       testbench drives, and the interface gives what was seen with shorter
       gaps.
     - every run (lines in the 640-cycle slot); the shorter gaps were seen
       only in a scratch run
   * - CG-1
     - An ICGx2 drives its group without a buffer, and its output rises in
       53 to 58 ps at SS into 11 or 12 flops with the synthesis wire
       estimate, over the 50 ps clock transition. 579 of the 861 gates hold
       11 or 12 bits.
     - high
     - The layout's electrical repair sizes each gate for its load, and most
       end as ICGx4 (493 of 772 at the leaves of core_clk). The plan gives
       the sizes and the transition.
     - sign-off clocks check and the own clock slew check at every clock
       tree pin, release 1.1 run
   * - CG-2
     - The plan gave the gate delay as 25 ps at SS. It is 45 to 58 ps, and
       the gate's enable setup is 56 to 71 ps against 16 to 21 ps for a flop.
     - low
     - The plan gives both figures and says which clock the enable meets.
     - sign-off slack check, which times every gate's enable
   * - CG-3
     - With scan_en held at 1 the timer passes no edge through a gate, so a
       flow that held it would leave the gated registers untimed in shift
       mode, and scan hops into them would get no hold repair.
     - medium
     - None needed in the flow, which reads the constraints with scan_en
       free and so times every gate. Sign-off times shift mode through the
       gates. The plan says so.
     - sign-off slack check, shift mode hold at FF, release 1.1 run
   * - CG-4
     - An SRAM clock pin (25 fF) on a leaf net would slow that leaf's edge
       to 60 ps.
     - low
     - Not so as built. Each SRAM has its own BUFx12f beside the leaf
       driver, so the leaf carries one buffer input. The tracker SRAMs are
       clocked behind their tracker gate, as the RTL has them.
     - sign-off clocks check and the own clock slew check
   * - CG-5
     - Gated registers are clocked one gate delay after the free ones, so
       paths into them from outside the group need that much more hold. At
       FF, 592 paths from fetch_data into the queue words missed by up to
       3.1 ps before repair.
     - low
     - Hold repair takes them. The plan says so.
     - sign-off slack check, hold at FF, release 1.1 run
   * - CG-6
     - The plan named the trackers' words among the groups that synthesis
       gates, and its rule for leaf sinks also covered the RTL's gates. The
       trackers keep only their RTL gates.
     - low
     - The plan lists the gated groups and the trackers' RTL gates. The
       tree and the clock-layer check count a gate as a leaf sink only when
       its output net is not a trunk, which leaves out every RTL gate that
       drives a buffer tree.
     - clock tree report of the release 1.1 layout
   * - ECO-1
     - The bench of the patched copy could not see the new rule. Its cases
       expected ID 0x4650_4E01 in four runs, the model counted every missing
       map with correction on or off, no case had a mapped line without a
       map while correction was off, and a copy with the old rule passed
       the same runs.
     - medium
     - The model patch counts a missing map only when the line's set has
       CORRECT_EN = 1 and takes the ID from one place, which the generator
       holds to the register table. Two runs drive the new rule, and a
       planted fault that brings back the old rule must fail them.
     - +test=missing_rule, +test=missing_resets, and the sign-off fault
       check of the revision 02 configuration
   * - ECO-2
     - Two sentences still said that every line without a map counts in
       MISSING_COUNT (the interface's status section and the plan's block
       selection).
     - low
     - Both now say that the line counts only with correction on.
     - +test=missing_rule
   * - ECO-3
     - The interface placed the change on the register side, but the event
       rule changes in frame control on core_clk, and only the ID is in the
       register block.
     - low
     - The Revisions section says where each part of the change lies.
     - the ECO record, which lists the cells of each part
   * - ECO-4
     - Correction off does not survive a core reset or power-up, because
       CORRECT_EN resets to 1 in the active set. A camera that starts with
       correction off and no map reads MAP_MISSING set after the first frame
       unless it commits the off set first.
     - low
     - No RTL change, since the specification fixes the reset set. The
       interface tells software to commit the off set first and clear
       MAP_MISSING once FRAME_COUNT shows a frame under it.
     - +test=missing_resets (core reset with correction off, then counting
       from the next frame start)
   * - ECO-5
     - Two commits before one frame start: a frame start after the earlier
       set's scale is ready and before the core copies the later set takes
       the earlier set, which the interface said never becomes active.
       Revision 01 does the same, and under revision 02 it decides one
       frame's events.
     - low
     - No RTL change. The interface's table gives the window and the
       outcome.
     - seen only in a scratch simulation of the patched RTL
   * - ECO-6
     - An event in the last cycles before a core reset is lost from STATUS,
       because the core clears it before its snapshot reaches the register
       side. The interface allowed that only for a register reset.
       Revision 01 does the same.
     - low
     - No RTL change. The core reset's row says so.
     - seen only in a scratch simulation of the patched RTL
   * - R2-1
     - The 52% window held only with the spare gates counted: 51.99% with
       them and 51.72% without, at a band of 78 rows.
     - medium
     - The band is 76 rows: 52.28% with the spares and 51.99% without.
       scripts/utilization.py gives both figures.
     - own floorplan check (both figures within 51.8 to 52.4%), and its
       self-test with a placement start short of scan flops
   * - R2-2
     - Nothing held the new outline or the window. The floorplan check took
       50 to 56%, and the locked die-area goal is release 1.0's box.
     - medium
     - The floorplan check holds both utilization figures to 51.8 to
       52.4%. The locked goal is a ceiling that the new box meets, and the
       plan says so.
     - own floorplan check in CI and its self-test
   * - R2-3
     - The integration notes still described the two layouts of release
       1.2, eco/regmap, ``make eco-handoff`` and the old box.
     - medium
     - The notes describe one layout and its targets, the new outline and
       the spare gates, with a release 2.0 derivative notice.
     - the Views table's commands, run in the release 2.0 run
   * - R2-4
     - README, plan and interface text named the RTL freeze at 5882e5d, the
       patch in eco/ and the ECO's configuration as current.
     - low
     - Rewritten for release 2.0. Synthesis counts 61,417 cells and
       sign-off 61,407, without the ten SRAMs, and the documents name both.
     - reading, with a search for eco/ and rev02 outside the run records
   * - R2-5
     - runs/signoff.csv held release 1.1's figures and the removed
       configuration's rows, so the record check of release 2.0 would fail
       on its die area.
     - medium
     - A whole run with --record on the 76-row layout, and the ECO
       configuration's rows removed.
     - sign-off record check in the release 2.0 run
   * - R2-6
     - Plain spare flops, once used, would be flops outside every scan
       chain, and the chain check saw only scan flops.
     - medium
     - The spare flops are SDFHx1 with SE and SI tied, so an ECO can put
       one on a chain. The floorplan check fails any plain flop that is no
       synchronizer.
     - own floorplan check and its self-test (a scan flop put back to a
       plain flop), own spare list
   * - R2-7
     - The plan tied an ECO's spare flop to "a leaf beside it", which can be
       a gated leaf of another unit.
     - medium
     - The plan asks for an ungated leaf of the flop's own clock, or the
       leaf behind the gate of the registers it works with, and a new clock
       slew check of that leaf.
     - plan only, until an ECO uses a spare flop
   * - R2-8
     - The 66 spare clock pins are unclocked, and the checks that could
       object had not run.
     - medium
     - None needed. Sign-off's clocks, constrained, electrical and sdc
       checks pass with them, and the notes tell the chip to expect them.
     - whole sign-off run of the 76-row layout
   * - R2-9
     - The plan said the spares leave the proved netlist unchanged, which is
       not so, and CI's own proof of the placed netlist had not run with
       them.
     - low/medium
     - The plan says the spares add no function, since nothing reads them.
     - sign-off equiv and rtl, and make equivalence-place on the 76-row
       layout
   * - R2-10
     - Clusters at the centroid of a whole slice pair sat where the decoders
       pulled them (slices 6 and 7 inside slice 5's column), and SRAMs
       weighed in the store's and trackers' centroids.
     - medium
     - Lane-pair clusters at their lanes' centroid, no macro in any
       centroid, clusters laid out in rows before legalization, and moved
       to the side of an SRAM that their point falls on.
     - own spare list (every cluster within 15 um of its centre) and the
       layout picture
   * - R2-11
     - Strip widths, the width that could be given up, the rows above the
       trackers and what the band holds were misstated in the plan.
     - low
     - The plan gives the snapped strips (16.85, 17.10 and 17.54 um), at
       most 2.16 um of half width, and the rows above the trackers' halo.
     - reading
   * - R2-12
     - A tie cell feeds up to 40 inputs, and there was no constant 1 among
       the spares.
     - low
     - Two TIEHI spares a cluster. The tie nets stay as they are.
     - sign-off electrical check of the 76-row layout
   * - R2-13
     - The plan cited a spare checker that was not yet committed.
     - low
     - Committed with its self-test, and make check-spares is an own check
       and part of the hand-off.
     - tests/spare_list_test.py (16 cases) in CI
   * - R3-1
     - The ECO stage timed its layout without wires: it extracted but never
       read the parasitics back, so its hold, setup and slew reports, and
       the plan's figures taken from them, showed no wire delay.
     - high
     - The stage writes and reads its own SPEF. The plan's timing comes
       from sign-off's extraction of the ECO's layout (make eco-paths).
     - ECO sign-off slack and electrical checks, make eco-paths
   * - R3-2
     - The first scheme tapped the ID decode at an OR5 beside the west pins
       (131 um of new wire) and the synchronized acknowledge at its
       second stage's weak QN: 202.8 and 90.7 ps of slew at SS against the
       80 ps limit.
     - high
     - Second scheme: busy from the XNOR beside the cluster, the decode from
       its two local halves, the ID bit one gate before the read-data mux.
       Worst changed net 60.8 ps on the stage's extraction.
     - ECO sign-off electrical check, the stage's slew table
   * - R3-3
     - A core reset asserted within the cycle in which COMMIT first reads 0
       masks the clear, so the bit can stay set although COMMIT read 0, and
       that asynchronous edge can meet staged_ctrl[2]'s D input.
     - medium
     - No RTL change: the mask keeps a reset-caused change from clearing
       the bit at gate level. The interface gives the row as a free order,
       since the copied set is lost with that reset.
     - seen only in a scratch simulation of the patched RTL
   * - R3-4
     - The bench did not exercise a write of another register in the clear
       cycle, the restart lost to a later set that replaces a pending one,
       or a rewritten bit restarting again, and only one fault was planted.
     - medium
     - track_restart_once also holds an EXPOSURE write to the clear cycle
       (the bit clears), replaces a copied set by a later one before the
       frame start (no restart) and writes the bit again (a second
       restart), each seen in the pixels. A second planted fault lets any
       completing write stop the clear.
     - +test=track_restart_once and the planted faults of the ECO's
       configuration
   * - R3-5
     - The new register is named as a spare in the ECO's netlist and as
       busy_seen in the synthesis of the patched RTL, so pairing in the
       equivalence check and the gate-level runs was unproved.
     - medium
     - No change needed: sign-off pairs them.
     - ECO sign-off equiv and gatesim
   * - R3-6
     - The clock leaf of the new sink is routed again in full, so its other
       14 sinks' arrivals move, and the plan said only that it gains a sink.
     - medium
     - The plan gives the leaf's new length. The ECO's frozen table lists
       the one new sink.
     - ECO sign-off clocks and frozen checks, own clock slew check on the
       ECO's layout
   * - R3-7
     - The ECO stage had no DRC or antenna gate: the router's 268 markers
       (pins on the notch's edge, release 2.0's own) hid any new one.
     - medium
     - The stage holds wiring faults, router markers and antenna nets to
       the counts of the base (2, 268 and 0), read in the same session
       before the edits.
     - the ECO stage, seen to fail with the base's marker count lowered by
       one, and sign-off's drc check
   * - R3-8
     - Nothing checked that the base was release 2.0's final layout, the
       one that went to masks.
     - low
     - The stage checks the base DEF's SHA-256 against release 2.0's.
     - the ECO stage, seen to fail on another DEF
   * - R3-9
     - The register that the ECO adds is off the scan chains.
     - low
     - No change. Listed as open.
     - none
   * - R3-10
     - The interface text was unclear on a pending set lost after its
       acknowledge, a CTRL read in the clear cycle and when the earlier
       set's bit clears in the two-commit case.
     - low
     - The patched interface states all three.
     - reading
   * - R3-11
     - The checks of eco/layout.tcl go by names, not by polarities, and CI
       runs the ECO's bench without coverage and mutants.
     - low
     - Polarities rest on the equivalence check. Coverage and mutants run
       in the ECO's whole sign-off run.
     - ECO sign-off equiv, coverage and mutants
   * - R4-1
     - The grade's power and IR drop cannot be judged. The locked testbench
       derived fabric_clk and reg_clk from the core period, so its workload
       at 0.909 ns ran them at 1.136 and 9.09 ns, and the power check takes
       no clock faster than the SDC's (power failed, ir could not run).
     - high
     - The testbench takes the fabric and register periods from plusargs,
       and the grade's runs give them as 1.25 and 10 ns. The power check
       now takes the grade's workload at the grade's clocks, and its
       pending rows were removed.
     - 1.1 GHz sign-off power and ir (99.20 mW, 1.24%), runs/grade_bench_1100.rst
   * - R4-2
     - The 1.0 GHz die-area goal failed: 52,736 um2 in the first full pass
       (52,471 um2 for the frozen RTL) against release 2.0's box of 51,411
       um2.
     - high
     - No fix in the RTL: revision 03 synthesized at 909 ps already filled
       that box to 52.42% before any speed change. The L is sized for the
       specification's 52% starting utilization, and the limits of both
       configurations now name this outline's box (52,471.21 um2).
     - sign-off goals of both configurations, make check-floorplan
   * - R4-3
     - Revision 03 now has two latencies, 9 cycles in release 2.1 and 10 in
       release 3.0, behind the same ID, while the interface said that every
       rule but the listed ones is the same in all revisions.
     - medium
     - The interface's Revisions section and the integration notes give the
       latency by release. The ID stays 0x4650_4E03, which the locked cases
       check.
     - bench latency figure (10 in every run)
   * - R4-4
     - The plan said a slot under 582 ns costs underruns on the first beats
       and is met with smaller blocks. A substream that underruns at its
       first beat stays empty for the whole line, and block size does not
       change the idle cycles.
     - medium
     - The plan states that a gap under the pre-fill costs whole lines of a
       substream, and that such a slot is outside the interface's promise.
     - reading, and a scratch trace of the map FIFO
   * - R4-5
     - The source's allowance of one idle beat in eight fails at 1.1 GHz:
       a 56-group block at seven beats in eight takes 640 ns, and a scratch
       frame of such blocks missed its deadlines at 0.909 and 1.25 ns while
       it passed at 1.0 GHz and at the bench's 1.136 ns fabric clock.
     - medium
     - The interface gives the allowance of each grade (Map stream
       interface), and the grade's bench runs at its own clocks with a
       frame of 32 maximum blocks from a source that idles one beat in 26
       (R4-10).
     - +test=blocks of the grade's bench
   * - R4-6
     - The hand-off set has no timing views or aged reports at 1.1 GHz.
     - medium
     - The set holds timing models, aged timing and port timing for each
       grade, made with that grade's SDCs and sign-off run, and each model
       names its grade and SDC inside. The completeness check fails when a
       grade's view is missing.
     - make handoff in the release run, tests/handoff_manifest_test.py
   * - R4-7
     - The plan gave 3.3% for the growth in cell area (4.2%), the trial
       record cited a record not yet written, the interface gave core_clk
       as 1.0 GHz only, and the 1.0 GHz record check compares with release
       2.0's figures.
     - low
     - Corrected. The record check was listed in signoff/pending until the
       layout closed, and both configurations were then recorded.
     - reading, sign-off record
   * - R4-8
     - The README, the design review, a comment of the grade's configuration,
       the interface's Revisions rows and a line of the integration notes
       still gave the first pass's status (die-area goal failing, power and
       IR not judged, views of 1.0 GHz only, make regmap of revision 02).
     - medium
     - Rewritten for the release run.
     - reading
   * - R4-9
     - The interface gave no idle allowance for the map source in either
       grade, so a source built to the 1.0 GHz margin (one beat in eight)
       falls behind at 1.1 GHz with no rule that it breaks.
     - medium
     - The Map stream interface section gives both: one beat in eight at
       1.0 GHz, about 17 fabric_clk cycles a 56-group block (one beat in
       26) at 1.1 GHz.
     - +test=blocks of the grade's bench
   * - R4-10
     - The grade's blocks run had eight maximum blocks, which a source that
       idles one beat in 12 also passed, since the source starts a block
       ahead. A 32-block frame adds about half a second of simulation.
     - medium
     - Frame D of the grade's blocks run has 32 maximum blocks. In scratch
       runs of that frame at the grade's clocks, one idle beat in 8, 12, 16
       and 20 fail (late blocks) and one in 26 passes.
     - +test=blocks of the grade's bench, runs/grade_bench_1100.rst
   * - R4-11
     - No case checks the pixels of the line in progress after a fabric
       reset, which the interface promises undisturbed, and moving the
       grade's resets to beat 100 took 400 more exact checks out.
     - medium
     - The grade's cases check the rest of that line exactly (fabric_reset,
       reset_min, missing_resets), and they pass. The 1.0 GHz cases are
       locked as written and keep latency and flag checks there. A next
       line whose block was already selected is still checked for latency
       and flags only, in both grades.
     - +test=fabric_reset, +test=reset_min, +test=missing_resets of the
       grade's bench (1.0 GHz and the next line: open)
   * - R4-12
     - The power figure rests on the workload run as a whole: reset,
       register set-up and idle cycles are in its window, 6 of its 24 lines
       are optical-black rows, and mapped lines fill 55% of its core cycles
       against about 80% in sustained operation.
     - medium
     - No change to the judged figure, which is the power on the workload
       run. Scratch power runs over the six mapped lines of the workload's
       second frame alone give 96.75 mW at 1.0 GHz and 106.16 mW at
       1.1 GHz, 7% above the judged 90.56 and 99.20 mW. The 1.0 GHz figure
       is above release 2.0's bar of 94.9 mW, which is judged on the whole
       workload (open).
     - sign-off power of both grades, scratch window runs (estimates)
   * - R4-13
     - Each SRAM's power is its Liberty power plus the limits' 3 or 5 mW
       (3.3 or 5.5 mW at 1.1 GHz), not that figure alone, so the SRAMs
       carry about 27 to 30 mW more than the specification's figures in
       power and in IR drop, and the integration notes said otherwise.
     - medium
     - The README and the integration notes say what the power figure
       holds and give the total without the added SRAM power. IR drop is
       judged under the larger load, so it is pessimistic.
     - reading of the power check's instance table and IR current files
   * - R4-14
     - The grade's bench applies a core period of 0.91 ns, not 0.909 ns,
       because the testbench's 1 ps resolution rounds the half period.
     - low
     - No change to the testbench. The grade's blocks, missing_resets,
       fabric_reset, reset_min and workload runs also pass at 0.908 ns in
       scratch runs, which brackets 0.909 ns. The records give 0.91 ns.
     - scratch runs at 0.908 ns
   * - R4-15
     - The hand-off manifest said which commit built the set but not when,
       or on which sources, each grade's sign-off run was made, so a set
       built on older runs looked current.
     - low
     - The manifest gives each run's time, whether it ran at the release
       bars, and how many of its source files differ from the checkout.
     - make handoff in the release run
   * - R4-16
     - The two grades' timing models are the same model under two names.
     - low
     - The integration notes say so and point to the port timing report of
       each grade for the difference.
     - reading
   * - R4-17
     - The grade's cases rest on fewer guards than the 1.0 GHz ones: they
       are not locked, no planted fault covers them, and CI did not check
       that they regenerate.
     - low
     - make regmap writes every case of both grades, sign-off's rebuilt
       check compares all of them in both configurations, and CI's two
       bench runs include that check. Planted faults of the grade's
       configuration cover its cases. Doubled pointer synchronizers in the
       fill FIFO fail the grade's blocks run while every 1.0 GHz run
       passes, and decoders flushed by a fabric reset fail its
       fabric_reset run, first at beat 298, which the 1.0 GHz case checks
       too. Two more, in the decoders, show the grade's exact check of the
       rest of the line at work in its fabric_reset and missing_resets
       runs (R5-13).
     - sign-off rebuilt, make ci, sign-off faults of the grade
   * - R5-1
     - The decoder's output register is gone, so ten values of a line are
       decoded during the pre-fill instead of eleven. A substream with 9
       escapes, one of them the 11th value and the rest later, was exact in
       release 3.0 and underruns from its last escape to the line end in
       release 4.0 (102 misses in the case tried).
     - medium
     - Kept. The interface promises exact lines within the encoder's bound
       of 8 escapes, and there both releases give the same pixels and
       counts. The plan and the interface now say what happens beyond the
       bound in each release, and the area table names the change.
     - decoder unit test (first ten values free); scratch runs of the
       top-level testbench on both RTLs
   * - R5-2
     - The area table's flip-flop counts were wrong for candidates 1, 3 and
       4 (1,024, 160 and 256 against 1,040, 336 and 176 in the unit
       syntheses).
     - low
     - Corrected in the plan.
     - make unit-area
   * - R5-3
     - The unit savings add up to 1,061.3 um2, more than the whole
       design's 1,032.2 um2, and candidate 3's unit figure is not what its
       step saved in the whole design.
     - low
     - The plan says that the unit figures are measured alone and that the
       whole is optimized across unit borders.
     - make unit-area, make synth
   * - R5-4
     - The plan cited an area record of release 4.0 that did not exist.
     - low
     - runs/area_4_0.rst is generated by the same script from the first
       pass's synthesis and layout.
     - make area-report
   * - R5-5
     - The decoder buffer went from four words with three cycles of spare
       read latency to three words with none, an architecture change with
       no review row. A transport register on the bank buses is no longer
       possible.
     - low
     - Reviewed here. Words reach the queue 5 to 8 cycles after the read
       is issued and are needed 8 cycles after it at the earliest, which
       an instrumented unit run confirmed at the worst slot wait. The plan
       says a transport register would need the fourth word back.
     - decoder unit test (no starved step; the copy without the early read
       fails)
   * - R5-6
     - The first 1.0 GHz run of the new layout failed crossings. The
       smaller core domain gave the fabric domain a second scan chain
       (chain 13), which the constraints still timed on core_clk.
     - medium
     - The settings fix the chains of each clock (13, 2 and 1) and the mode
       constraints time scan_in[13] and scan_out[13] on fabric_clk. The
       floorplan check leaves a domain too small to fill a chain out of the
       even share, as the plan states. Chain 13 now shifts on fabric_clk,
       which the integration notes give.
     - second 1.0 GHz whole run (crossings 10 of 10), make check-floorplan
   * - R5-7
     - Placement's second slew repair put BUFx2 buffers on the traced lane
       path (slice 7's dark product) behind the same two carry outputs, so
       the path started at -32.1 ps behind the tree (first pass -20.4 ps)
       and was closed by sizing, with every cell of it now SLVT. The tree
       stage's slew repair still inserted 206 buffers, 117 of them on scan
       hops that the scan order made longer.
     - medium
     - The record now says so. Kept, because the repair behind the tree
       changes 36 cells and sign-off gives the path +54.6 ps at 1.1 GHz.
       Slew buffers are still placed without regard to slack (open). In
       release 4.1 a trial held the hops short (chains looped from their
       ports, a cost on long hops and on late capture leaves): the tree
       stage's slew buffers fell from 206 to 125, but hold cells rose by 26
       and setup at 1.1 GHz fell by 2.2 ps, so it was not kept (open).
     - tree-stage log, whole runs of both grades (slack), *Scan hops held
       short (release 4.1 trial)*
   * - R5-8
     - The log excerpt of the final repair behind the tree ended before its
       final row and left out the 52 hold buffers that the same call
       inserted, while the README said "no buffer".
     - low
     - The excerpt holds the whole call, and the record, plan and README
       say "no setup buffer".
     - tools/logs/setup_repair_4_0.txt
   * - R5-9
     - The setup repair record had no before-and-after table, and no
       document gave the cause of the SLVT share of 14.2%, above release
       3.0's 9.1%.
     - medium
     - The record has the table, and it and the README give the cause:
       13.8% is set at placement (11.3% in release 3.0), and the repair
       behind the tree no longer takes cells back for area.
     - whole runs with --record, place.log, own SLVT check
   * - R5-10
     - Sign-off reads 11.3% more capacitance than the flow on the worst long
       M6 and M7 run of the final layout (u_store.bank[6].u_sram._007_,
       41 um, 56.1 against 62.3 ps), more than the 7% that the ECO's
       long-run step assumes, and the step sizes only buffers, not the
       AO21x2 that drives this net.
     - medium
     - Fixed in release 4.1 for this net and the nets like it. The gate sat
       among its inputs by bank 7, 62 um from bank 6's ce_in pin, and
       placement's slew repair buffered the net as far from it as the limit
       allowed. Placement now puts a buffer beside the driving gate of every
       net of up to four loads and 30 um, after its slew repair (39 nets),
       and the ECO's long-run step strengthens any driver (next drive of its
       function, else a buffer beside it; SRAM outputs are listed). On the
       release layout the worst long run reads 57.6 ps at sign-off and the
       largest slew-gap figure is 5.29 ps (6.18 before). Gate-driven runs
       outside that rule, the step's fixed 7% gap and four long runs with
       close pins stay open (R5-17).
     - make slew-gap on the final layout, *Long upper-layer runs, release
       4.1*
   * - R5-11
     - No record of the hand-off comparison was committed, the committed
       manifest was release 2.1's, the set was built from a checkout with
       uncommitted files, and reg_clk's doubled pin capacitance, the lost
       same-signal attributes and the per-clock trunk shares were not
       explained.
     - medium
     - runs/handoff_4_0.rst explains every difference, and the comparison
       and manifest of the release run's set are committed.
     - make handoff and make compare-handoff in the release run
   * - R5-12
     - The README credited the final placed area to the first pass's area
       record, named only two of the six surviving mutants, and cited
       records that do not hold the own-check figures, and the run table
       had no row for the whole runs.
     - low
     - Corrected. The README names all survivors and cites the release
       record, which holds the own-check lines, and the run table has rows
       for the record runs and the release run.
     - runs/release_4_0.rst
   * - R5-13
     - The grade's flush fault is first caught at beat 298, which the 1.0
       GHz case checks too, so no fault shows the grade's exact check of
       the rest of a line after a fabric reset at work.
     - low
     - Two planted faults of the grade's configuration corrupt only the
       rest of the line after a fabric reset and pass every 1.0 GHz run.
       A Rice parameter that the fill's reset clears is caught by the
       grade's fabric_reset run at beat 304, after the cut point, and a bit
       position that it clears by the grade's missing_resets run at beat
       106. Both fail the grade's reset_min run too, and no fault was found
       that missing_resets alone catches.
     - faults check of the 1.1 GHz run (4 of 4 at 4e5980a), *The 1.1 GHz
       grade's bench at its clocks*, Planted faults after the cut point
       (release 4.1)
   * - R5-14
     - fabric_clk has 84.3% and reg_clk 88.0% of their trunk wire on M6 and
       M7, under 90%, where release 3.0 had each clock above it. The own
       check judges the pooled share (96.9%).
     - low
     - Fixed in release 4.1. The off-layer wire was runs between close
       pins that the detailed router took to M4 and M5 beside M7 guides,
       nets of one or two gcells on M2 and M3, and pin access. The route
       stage and the ECO round now hold every trunk net to M6 and M7 in the
       detailed route too, and the own check fails when any clock alone is
       under 90% (its self-test has a layout with reg_clk alone under).
       fabric_clk has 98.3%, reg_clk 99.3% and core_clk 99.3% in the
       release run.
     - own clock-layer check and its self-test, *Clock trunks on M6 and M7,
       release 4.1*
   * - R5-15
     - The Release 4.1 section of the worst-path record gave no paragraph for
       setup path 2, slice 5's dark product with five slew buffers (+130.7 /
       +39.7 ps), and said the classes were release 4.0's in a new order,
       where release 4.0's five held no dark product.
     - medium
     - Corrected. The section now has the dark product's paragraph (156 ps
       of slew buffers, 41.3 ps of the 52.3 ps clock lead given back by
       pessimism removal) and names the class as release 3.0's and 4.0's.
     - *Worst paths of the release layout*, Release 4.1, against the release
       run's setup reports of both grades
   * - R5-16
     - Two hold statements of that section were wrong: at SS, path 4
       crosses from slice 1's leaf 34 to leaf 35, and at FF, path 3 is
       release 4.0's path 1's class on another bit, not the same path.
     - low
     - Corrected in the section.
     - the release run's hold reports at FF and SS
   * - R5-17
     - R5-10 was called fixed at its cause, but about a dozen runs of 20 um
       or more on M6 and M7 are still driven by logic gates, on nets with
       more than four loads or pins within 30 um. The largest gap of the
       final layout (12.7%) is on one of them, slice 0's clock gate OR5x1,
       at 47.1 ps.
     - medium
     - R5-10 now says which nets the fix covers. The rest stay open, since
       none is near the release bar and make slew-gap lists the worst long
       runs of each layout. Widening the placement rule would change the
       layout and was not tried for this release.
     - make slew-gap on the final layout, *Long upper-layer runs, release
       4.1*
   * - R5-18
     - The ECO's driver step acted in no run (0 sized, 0 buffered) and has
       no test. With its target lowered to 52 ps in a scratch session it
       sized 24 drivers and buffered one flop without error, but reached no
       logic gate.
     - low
     - Kept. The step's log line says what it did in each build, and tests
       of the build scripts are outside the project's scope. The scratch
       session is the only run of its gate branch.
     - ECO log of each layout
   * - R5-19
     - The step's ladders skipped the barred cells' check, stopped at
       BUFx12f although BUFx16f and BUFx24 are allowed, left hold cells
       without a word and read a cell's strength from its name.
     - low
     - Fixed in 2682c39, which left final.def 13442775... as it was. The
       ladders reach BUFx24, skip barred or missing cells, and hold cells
       are named. The strength is still read from the name, which in this
       kit gives the drive.
     - ECO stage rebuilt with the same final.def, release run
   * - R5-20
     - Branches of the step could pass silently: a run driven by a port was
       skipped without a message, a failed swap went unseen, and the runs
       left as they were did not show in the summary.
     - low
     - Fixed in 2682c39. Ports are named, a failed swap stops the ECO round,
       and the summary counts the runs left. A run that stays over the
       step's target does not fail the stage, because the target is a
       margin and the bar is judged by sign-off's electrical check.
     - ECO log, sign-off electrical check
   * - R5-21
     - The trunk hold rests wholly on the layout tool's hook, which OpenROAD
       lacks, and the route stage printed that the nets were held even
       without the hook.
     - low
     - The route stage now says whether the nets were held or left to the
       global route's clock layers (2682c39). Without the hook the own
       clock-layer check still judges each clock. OpenROAD has no per-net
       layer command, so that case stays open.
     - route stage log, own clock-layer check
   * - R5-22
     - The clock slew check printed TT and FF but judged only SS, where
       the specification asks for the limit at every corner and mode.
     - low
     - Fixed in 7cb516d. The check fails on any pin over 50 ps at SS, TT or
       FF in either mode. The release layout reads 43.4, 36.1 and 34.7 ps.
     - own clock slew check and its self-test
   * - R5-23
     - The per-clock self-test asserted only a failure, so a failure of the
       pool would also have passed it, and the clock-layer check left out
       wire that follows a via within one DEF statement.
     - low
     - Fixed in 7cb516d. The self-test needs the failure to name reg_clk,
       and the check fails on such wire (a new self-test case). Neither
       release DEF has it.
     - own checks' self-test
   * - R5-24
     - The integration notice left out the changed port timing, aged timing
       and clock-layer reports, and named an easing of 35.7 ps as the budget
       change, not the constraints that rose.
     - low
     - Corrected. The notice lists the reports and the largest rises
       (reg_addr +24.4 ps, pix_in_ob_row +22.8 ps, map_tdata +10.0 ps in
       setup, pix_in_frame_start +10.2 ps in hold, reg_ack +17.2 ps).
     - *Hand-off set of release 4.1 against release 4.0*
   * - R5-25
     - The README's build sizes came from the quick start at 3948cfc, when
       the 1.1 GHz grade planted two faults, and it listed the quick start
       as closed although it was not run on release 4.1's commit.
     - low
     - Corrected. The README gives release 4.1's sizes from its release run
       and says where the quick start ran.
     - *Quick start as written, release 4.1*
   * - R5-26
     - The DRC check's stock markers rose from 43,217 to 43,420, and the
       release record did not say so.
     - low
     - The release record now says so. No marker lies beyond them.
     - sign-off DRC check of the release run
   * - R6-1
     - A frame-marked block whose last beat came after its frame's line 0
       had started was held and used for the next frame's line 0, and so
       was every later frame's block for the frame after it. One late
       block, one block too many before a frame that opens with a mapped
       line, or a dropped marked block with the next one queued, moved
       every later frame onto another frame's maps, with no status bit.
     - high
     - Every block carries the count of frame marks since the fill's last
       reset, and frame control keeps the number of the next marked block
       that a line 0 uses. Older marked blocks are dropped as stale, later
       ones wait (*fpn_corrector plan*, Block selection and frame
       alignment).
     - blocks (a late block in ten frames, a frame with a block too many
       before frames that open with a mapped line, a dropped marked block
       with the next queued), core_reset (the first block late after a
       core reset)
   * - R6-2
     - A fabric reset that fell between the edge at which frame control
       took a block and the next edge was not counted by the fill, whose
       block valid was masked with the asynchronously asserted reset. The
       ring restarted on the taken block, and the next block overwrote it
       while line 0 used it (6 of 42 trials).
     - high
     - The fill counts every take and drop that frame control issued, in
       reset or not, and restarts the ring after the youngest taken block.
       Frame control sees the fill reset only through a flop.
     - fabric_reset (six resets at different clock phases right after a
       take)
   * - R6-3
     - map_tready and reg_ack were gated with reset synchronizer outputs,
       which assert between edges, so both could fall inside the setup
       window of the source's or the master's flops.
     - medium
     - Both come from flops of their own clock and fall at the first
       rising edge after the reset port falls.
     - a testbench monitor of both outputs in every run; reset_min (a core
       reset 0.75 ns after a fabric_clk edge while a block streams),
       reg_reset (a register reset 2 ns after the edge that raised reg_ack)
   * - R6-4
     - With 4-bit numbers, a source 9 frames behind read as 7 frames ahead,
       waited, and later corrected every frame with the maps of the frame
       16 earlier.
     - high
     - Numbers are 8 bits wide. A source more than 128 frames behind would
       still wrap.
     - no bench run (the wrap needs over 128 frames)
   * - R6-5
     - A marked block carried over a fabric reset for a later frame and the
       source's resent copy of it held 112 of the 128 ring groups with
       56-group blocks, so the next lines of that frame lost their maps.
     - high
     - While a carried block waits, the fill skips the source's resent copy
       of it without writing it, so the blocks behind it follow the carried
       block in the ring. Dropping the copy from the queue, tried first,
       left its groups taken until the carried block was released.
     - fabric_reset (a carried 56-group block and its copy at full rate)
   * - R6-6
     - The line-start rule used a marked block only in a frame that started
       after the fill's last reset, which contradicted the reset rule for a
       block selected for the frame in progress, and two resets in one
       optical-black row sent that block to the next frame.
     - high
     - The line-start rule names both cases, and the block keeps serving
       its line 0 across any number of fill resets.
     - fabric_reset (one reset, and two in one optical-black row)
   * - R6-7
     - A reset released within a few cycles of a frame-start beat leaves it
       open whether that frame counts as after the reset, so the source
       can't know which frame's block to resend, and a wrong guess shifts
       every frame by one until the next fill reset.
     - medium
     - No change to the logic, since the port rules allow a reset at any
       time. The interface and the integration notes give the window (four
       core_clk cycles) and what a release inside it costs.
     - none; a documented limit
   * - R6-8
     - A missing or extra frame mark, or a lost map_tlast, shifts the
       numbers until the next fill reset. With a stray mark on a block in
       mid-frame every later frame takes the maps of the frame before it,
       with no status bit, where the old rule recovered at the next mark.
     - medium
     - Open. The numbers can't tell a miscounted stream from blocks that
       are sent ahead. The documents state the rule for the source, and a
       fabric reset realigns.
     - none; open
   * - R6-9
     - The interface promised that a missing block costs only its own line,
       but a block left out of a frame shifts the indices of the rest of
       that frame.
     - low
     - The promise names late, dropped and extra blocks, and the shift is
       stated.
     - documents
   * - R6-10
     - The table read as if the previous frame's extra unmarked blocks kept
       the index rule between a frame start and its line 0, which would
       hold back an on-time marked block behind two extra blocks.
     - medium
     - The current counted frame ends at the next frame start, so such
       blocks are stale, as the logic already did.
     - blocks (two extra blocks before a frame that opens with an
       optical-black row)
   * - R6-11
     - The interface said map_tready and reg_ack are low from the first
       edge after a reset port falls, but a port that falls within a setup
       time of that edge takes effect at the next.
     - low
     - Stated in Transfers around a reset.
     - documents
   * - R6-12
     - The documents did not say whether stale heads are dropped while a
       block is selected or outside the windows.
     - low
     - Heads are examined only in a window and only while no block is
       selected.
     - documents
   * - R6-13
     - The frame numbers add about 56 um2 of cells (82 flops in the fill,
       11 in frame control) inside the outline fixed at release 4.0's RTL
       freeze, and the placement start read 52.52% with the spare gates,
       over the 52.4% top of the window around the specification's 52%.
     - low
     - The spare mix is halved to 45 cells and 5 ties a cluster, which
       still holds the revision 03 fix. The start reads 52.37% with the
       spares and 52.22% without.
     - floorplan check in CI
