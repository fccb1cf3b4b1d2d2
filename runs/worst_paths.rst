Worst paths of the release layout
=================================

These are the worst paths that the whole sign-off run of release 1.0 reported, summarized by
``make worst-paths`` (scripts/worst_paths.py) from the run's own path reports
(build/signoff/fpn_corrector/timing). Depth counts the cells between the launching pin and the
endpoint, the launching flop included, and the largest stages are cell delays with the aged
derates. The record is for chip integration. None of these paths fails, and the RTL was not
changed for them.

Setup at SS, func mode
----------------------

::

    1. slack +23.6 ps  group core_clk
       from pix_in_valid
       to   slice[0].u_slice.u_clock_gate.u_icg
       depth 9 cells (7 buffers); largest stages (ps): BUFx2_ASAP7_75t_R 44, BUFx4_ASAP7_75t_R 43, OR4x1_ASAP7_75t_SL 37
    2. slack +38.6 ps  group core_clk
       from slice[5].u_slice.u_lane.gain_s6[2]$_DFF_P_
       to   slice[5].u_slice.u_lane.product_low_s7[24]$_DFF_P_
       depth 26 cells (5 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 67, AO33x2_ASAP7_75t_L 62, FAx1_ASAP7_75t_L 55
    3. slack +44.3 ps  group core_clk
       from u_scale.remainder[12]$_DFFE_PP_
       to   u_scale.work[27]$_DFFE_PP_
       depth 28 cells (3 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 58, AO332x1_ASAP7_75t_L 54, AND5x1_ASAP7_75t_SL 46
    4. slack +46.7 ps  group core_clk
       from slice[5].u_slice.u_lane.gain_s6[2]$_DFF_P_
       to   slice[5].u_slice.u_lane.product_low_s7[26]$_DFF_P_
    5. slack +48.7 ps  group core_clk
       from slice[5].u_slice.u_lane.gain_s6[2]$_DFF_P_
       to   slice[5].u_slice.u_lane.product_low_s7[25]$_DFF_P_

**1. Pixel valid into the slice clock gates.** pix_in_valid opens the clock gate of every lane
slice in the cycle it arrives. The input budget leaves 450 ps outside the block, counted from
the mean clock arrival at the registers (244 ps), but the gate's clock pin sits at the head of
its gated branch and is clocked 165 ps earlier than that. Inside, the net passes the port
buffer, two hold buffers (76 ps) that hold repair put on the shared stem for the registers that
also sample the port, three buffers that fan it out to eight slices, and the gate's OR4. The
hold buffers are the largest share. Margin would come from moving them past the fork onto the
register branches, or, in the RTL, from a registered gate enable, which opens the gate one
cycle later for every line.

**2, 4 and 5. The low half of the gain product.** The lane multiplies the 20-bit difference by
the seven low bits of the gain in one stage (s6 to s7), which synthesis built from full adders
(FAx1) and AND-OR cells. Paths from gain_s6 to the middle bits of product_low_s7 are the
deepest. A second stage for the product, or a Booth-recoded array, would give margin. The
pixel latency is 9 cycles against the specification's limit of 12, so a stage is available.

**3. The dark scale's shift-and-add step.** The scale unit multiplies by the exposure one bit a
cycle, and each step is a 29-bit addition selected by a bit of the remainder register. The
unit runs once for each commit, so two cycles a step (about 100 cycles a scale instead of at
most 72) would only make a committed set active a little later.

Setup at SS, shift mode
-----------------------

::

    1. slack +228.0 ps  group path delay
       from fabric_rst_n
       to   u_fill.entry_done[6]$_SDFF_PP0_
       depth 24 cells (7 buffers); largest stages (ps): AO331x1_ASAP7_75t_R 63, AND3x1_ASAP7_75t_R 51, AO21x1_ASAP7_75t_R 47

With test_mode at 1 the reset port drives its domain past the synchronizer, and the shift SDC
bounds every path from a reset port to a register at 1 ns. The worst is the fill's synchronous
clear of its entry flags, 24 cells from the port. It has 228 ps in hand, and the scan clock
paths have more.

Hold at FF
----------

::

    1. slack +13.3 ps  group core_clk
       from slice[5].u_slice.u_lane.gain_s6[2]$_DFF_P_
       to   slice[5].u_slice.u_lane.gain_s6[3]$_DFF_P_
    2. slack +13.4 ps  group core_clk
       from slice[3].u_slice.u_gain_decoder.queue_word[0][8]$_DFFE_PP_
       to   slice[3].u_slice.u_gain_decoder.queue_word[1][13]$_DFFE_PP_
    3. slack +13.4 ps  group core_clk
       from slice[4].u_slice.u_dark_decoder.queue_word[0][29]$_DFFE_PP_
       to   slice[4].u_slice.u_dark_decoder.queue_word[2][31]$_DFFE_PP_
    4. slack +13.5 ps  group core_clk
       from u_tracker0.word_s4[100]$_DFF_P_
       to   u_tracker0.word_s4[47]$_DFF_P_
    5. slack +13.5 ps  group core_clk
       from slice[4].u_slice.u_gain_decoder.code_bits[2]$_DFFE_PP_
       to   slice[4].u_slice.u_dark_decoder.values_left[2]$_SDFFE_PP0P_

Each is a scan hop, one flop's QN wired to the SI pin of its neighbour on the chain with no
cell between. They are timed in both modes, because the kit's Liberty keeps the hold check at SI when
scan_en is held at 0.
The ECO stage pads hold to 12 ps on its own extraction (see eco_hold_margin.rst), which lands
at 13.3 ps in sign-off. The worst shift-mode hold at FF is the same hop. More margin would
take a larger ECO margin. The last step, from 6.3 to 13.3 ps, took about 1,500 buffers.

Release 3.0
-----------

The sections above are release 1.0's. The paths below come from the whole sign-off runs of both
configurations with ``--record`` on the frozen RTL's layout (final.def a7d30c49...aaddf218), as
``make worst-paths GRADE=1000`` and ``GRADE=1100`` summarized them. Both runs read the same
database and extraction, so the setup paths are the same in both and differ by the 91 ps of the
core period. Hold does not depend on the period.

Setup at SS, func mode, at 1.0 and 1.1 GHz::

    1. slack +124.0 / +33.0 ps  group core_clk
       from slice[4].u_slice.u_lane.part3_s7[0]$_DFF_P_
       to   slice[4].u_slice.u_lane.product_high_s8[25]$_DFF_P_
       depth 29 cells (2 buffers); largest stages (ps): SDFHx1_ASAP7_75t_L 78, AO331x1_ASAP7_75t_L 51, XOR2x2_ASAP7_75t_L 46
    2. slack +124.1 / +33.1 ps  group core_clk
       from slice[4].u_slice.u_lane.gain_s6[11]$_DFF_P_
       to   slice[4].u_slice.u_lane.part3_s7[21]$_DFF_P_
       depth 28 cells (3 buffers); largest stages (ps): SDFHx4_ASAP7_75t_L 69, OA332x1_ASAP7_75t_L 48, MAJx2_ASAP7_75t_L 42
    3. slack +124.8 / +33.8 ps  group core_clk
       from slice[3].u_slice.u_lane.gain_s6[11]$_DFF_P_
       to   slice[3].u_slice.u_lane.part3_s7[21]$_DFF_P_
       depth 27 cells (2 buffers); largest stages (ps): SDFHx2_ASAP7_75t_SL 68, MAJx2_ASAP7_75t_R 48, OA332x1_ASAP7_75t_L 46
    4. slack +126.3 / +35.3 ps  group core_clk
       from slice[7].u_slice.u_dark_decoder.words_held[2]$_SDFF_PP0_
       to   slice[7].u_slice.u_dark_decoder.bit_position[5]$_SDFF_PP0_
       depth 24 cells (2 buffers); largest stages (ps): SDFHx2_ASAP7_75t_SL 70, AO331x1_ASAP7_75t_L 55, AO332x1_ASAP7_75t_L 54
    5. slack +126.9 / +35.9 ps  group core_clk
       from slice[5].u_slice.u_lane.part3_s7[0]$_DFF_P_
       to   slice[5].u_slice.u_lane.product_high_s8[25]$_DFF_P_
       depth 27 cells (0 buffers); largest stages (ps): SDFHx2_ASAP7_75t_L 84, MAJx2_ASAP7_75t_L 39, MAJx2_ASAP7_75t_L 38

Setup at SS, shift mode: +238.2 ps at 1.0 GHz and +147.2 ps at 1.1 GHz, from fabric_rst_n to
u_fill.entry_done[3] (23 cells), bounded by one core period as in release 1.0.

Hold at FF, func mode, both grades::

    1. slack +13.1 ps  group fabric_clk
       from map_tdata[42]
       to   u_fill.u_fifo.storage[4][42]$_DFFE_PP_
       depth 3 cells (2 buffers); largest stages (ps): HB2xp67_ASAP7_75t_R 21, BUFx3_ASAP7_75t_R 16, in 0
    2. slack +13.2 ps  group fabric_clk
       from map_tdata[29]
       to   u_fill.u_fifo.storage[7][29]$_DFFE_PP_
    3. slack +13.3 ps  group core_clk
       from u_tracker0.g_lane[2].target_s4[15]$_DFF_P_
       to   slice[2].u_slice.u_lane.dark_low_s4[15]$_DFF_P_

The worst shift-mode hold at FF is path 1 again.

**Gain product (paths 1, 2, 3 and 5).** The two stages of the split product now limit the
design: the partial products in stage 6 to 7 (gain_s6 to part3_s7, a 20 x 4-bit array of
majority and AO/OA cells) and the pair sum with the final add in stage 7 to 8 (part3_s7 to
product_high_s8). Both stages are within 1 ps of each other, so the split is balanced, and
slices 3 to 5 are the worst. The next step would be SLVT cells on these cones, since the SLVT
share is 9.1% against a cap of 32%, then Booth recoding of the partial products. The latency
is 10 of the 12 cycles the specification allows, so one more stage is available, at the cost
of a register rank in every lane.

**Decode loop (path 4).** The decoder's leading-one detect, length add and funnel shift close
in one cycle with 35.3 ps at 1.1 GHz. The next step would be SLVT cells on the loop, then
computing the next code's length from the held words one cycle ahead.

**Map stream hold (hold paths 1 and 2).** Each map_tdata bit goes from the port through one
hold buffer and one buffer to a fill FIFO entry. The path is the port's budget with no clock
tree between, so it does not change with the core clock. The ECO stage pads hold to 15 ps on
the project's own extraction, and sign-off reads 13.1 ps. A higher pad for the map stream's
input paths alone would give them margin, since the hold buffer already there adds 21 ps at FF
and at most 128 such paths exist.

Release 4.0
-----------

The paths below come from the release run of both grades at f626391, at the release bars, on
final.def c6ebfe81...52984ae (run record Release 4.0 at f626391). ``make worst-paths-grades``,
with ``BUILD=`` set to that run's build folder, summarized them, with both grades' slack where they
differ, and ``make worst-paths GRADE=1000`` and ``GRADE=1100`` give the same paths. The whole
runs with ``--record`` on the same final.def give the same paths, because their 24 path reports
(setup and hold, both modes, three corners, both grades) are byte for byte those of the release
run. As in release 3.0, the setup paths are the same at both grades and differ by the 91 ps of
the core period, and hold is the same at both.

Two things changed in the script for this release. An input port's own line no longer counts as
a cell, so a path from a port is one cell shorter than the same path in the sections above (the
1.0 and 3.0 paths from pix_in_valid, fabric_rst_n and map_tdata). A path through an SRAM carries
an estimate line. The SRAMs have a typical view alone, which sign-off times at every corner with
the SDC's wider SRAM derates, so every figure through them is an estimate.

Setup at SS, func mode, at 1.0 and 1.1 GHz::

    1. slack +128.7 / +37.7 ps  group core_clk
       from slice[7].u_slice.u_gain_decoder.code_zeros[0]$_DFFE_PP_
       to   slice[7].u_slice.u_gain_fifo.slot[0][0]$_DFFE_PP_
       depth 16 cells (2 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 84, AO332x1_ASAP7_75t_R 74, AO332x1_ASAP7_75t_R 69
    2. slack +129.5 / +38.5 ps  group core_clk
       from slice[1].u_slice.u_dark_decoder.code_zeros[0]$_DFFE_PP_
       to   slice[1].u_slice.u_dark_fifo.slot[2][0]$_DFFE_PP_
       depth 16 cells (2 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 83, AO332x1_ASAP7_75t_R 74, AO332x1_ASAP7_75t_R 72
    3. slack +130.4 / +39.4 ps  group core_clk
       from slice[7].u_slice.u_gain_decoder.code_zeros[0]$_DFFE_PP_
       to   slice[7].u_slice.u_gain_fifo.slot[2][0]$_DFFE_PP_
       depth 16 cells (2 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 84, AO332x1_ASAP7_75t_R 74, AO332x1_ASAP7_75t_R 69
    4. slack +130.8 / +39.8 ps  group core_clk
       from slice[4].u_slice.u_lane.gain_s6[2]$_DFF_P_
       to   slice[4].u_slice.u_lane.part0_s7[21]$_DFF_P_
       depth 26 cells (3 buffers); largest stages (ps): SDFHx2_ASAP7_75t_SL 67, AO332x1_ASAP7_75t_L 49, BUFx2_ASAP7_75t_R 42
    5. slack +132.6 / +41.6 ps  group core_clk
       from slice[1].u_slice.u_dark_decoder.code_zeros[0]$_DFFE_PP_
       to   slice[1].u_slice.u_dark_fifo.slot[1][0]$_DFFE_PP_
       depth 16 cells (2 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 83, AO332x1_ASAP7_75t_R 74, AO332x1_ASAP7_75t_R 72

Setup at SS, shift mode, at 1.0 and 1.1 GHz::

    1. slack +288.8 / +197.8 ps  group path delay
       from reg_rst_n
       to   u_status_cdc.snapshot_frame_count[10]$_DFFE_PP_
       depth 19 cells (12 buffers); largest stages (ps): OR2x6_ASAP7_75t_R 54, AO21x2_ASAP7_75t_R 51, BUFx10_ASAP7_75t_R 49

Hold at FF, func mode, both grades::

    1. slack +12.9 ps  group core_clk
       from u_store.bank_rdata[440]$_DFFE_PP_
       to   slice[6].u_slice.u_dark_decoder.queue_word[2][56]$_DFFE_PP_
       depth 2 cells (0 buffers); largest stages (ps): SDFHx1_ASAP7_75t_R 39, INVx2_ASAP7_75t_R 9
    2. slack +13.6 ps  group core_clk
       from u_store.bank[3].decoder[1].entry_row[3]$_DFFE_PP_
       to   u_store.bank[3].u_sram.u_ram
       depth 4 cells (1 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 33, HB2xp67_ASAP7_75t_R 25, OA222x2_ASAP7_75t_R 17
       estimate: through u_store.bank[3].u_sram.u_ram, whose view is typical only
    3. slack +13.7 ps  group core_clk
       from u_tracker0.word_s4[100]$_DFF_P_
       to   slice[2].u_slice.u_lane.black_s5[2]$_DFF_P_
       depth 3 cells (1 buffers); largest stages (ps): SDFHx2_ASAP7_75t_R 41, HB1xp67_ASAP7_75t_R 14, OAI21x1_ASAP7_75t_SL 6
    4. slack +13.7 ps  group core_clk
       from u_store.bank[1].decoder[0].entry_row[4]$_DFFE_PP_
       to   u_store.bank[1].u_sram.u_ram
       depth 5 cells (2 buffers); largest stages (ps): SDFHx2_ASAP7_75t_R 40, BUFx2_ASAP7_75t_R 22, OA222x2_ASAP7_75t_L 17
       estimate: through u_store.bank[1].u_sram.u_ram, whose view is typical only
    5. slack +13.7 ps  group core_clk
       from u_store.bank[3].decoder[1].entry_row[4]$_DFFE_PP_
       to   u_store.bank[3].u_sram.u_ram
       depth 4 cells (1 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 33, HB2xp67_ASAP7_75t_R 25, OA222x2_ASAP7_75t_R 18
       estimate: through u_store.bank[3].u_sram.u_ram, whose view is typical only

The worst shift-mode hold at FF is path 1 again, at +12.9 ps.

Hold at SS, func mode, both grades::

    1. slack +29.8 ps  group core_clk
       from u_frame_ctrl.cfg_scale[12]$_SDFFE_PP1P_
       to   slice[4].u_slice.raw_s0[9]$_DFF_P_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx4_ASAP7_75t_SL 44
    2. slack +30.8 ps  group core_clk
       from u_tracker0.parity_s4$_DFF_P_
       to   u_tracker0.g_lane[1].previous_s5[0]$_SDFF_PP0_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 49
    3. slack +31.5 ps  group core_clk
       from slice[1].u_slice.u_gain_decoder.bit_position[6]$_SDFF_PP0_
       to   slice[1].u_slice.u_gain_decoder.header_wait$_SDFFE_PP0P_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx4_ASAP7_75t_SL 46
    4. slack +32.3 ps  group core_clk
       from slice[7].u_slice.u_lane.dark_term_s5[2]$_DFF_P_
       to   slice[7].u_slice.u_lane.gain_s4[11]$_DFF_P_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 50
    5. slack +32.8 ps  group core_clk
       from slice[3].u_slice.u_lane.dark_s3[1]$_DFF_P_
       to   slice[3].u_slice.u_lane.dark_s2[3]$_SDFF_PP0_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx4_ASAP7_75t_SL 41

The worst shift-mode hold at SS is path 1 again, at +29.8 ps.

**Decoder value stage (setup paths 1, 2, 3 and 5).** The worst setup paths have moved from the gain
product to the map decoders. Each runs from the code register's leading-zero count (code_zeros)
through the stage that forms the value and writes it into the map FIFO. On path 1 that is the tail
shift 15 - code_zeros - rice_k (two full adders and an XNOR, 167 ps after QN), the shift of the code
bits by that amount (an inverter and five AND-OR levels, 327 ps), the zigzag fold and a select (97
ps), and a slew buffer that fans the bit out to the FIFO's slots with the slot's select (99 ps).
Logic depth limits it. Nine of its 16 cells are RVT, the launch flop included, which alone takes 84
ps from clock to QN. The clock adds to it. The code register sits behind the decoder's own clock
gate and the slot behind the FIFO's, and after their common point at the slice's gate the launch
clock reaches its flop 32 ps later than the capture clock reaches its own, derates and pessimism
removal included. The next margin would come from LVT or SLVT cells on these cones (the SLVT share
is 14.2%, against the specification's limit of 32%), for example through a setup margin in the ECO
round's setup repair. In the RTL, rice_k is fixed for a block, so 15 - rice_k could be registered
with the header, which leaves one subtraction in the stage.

**Gain product (setup path 4).** Release 3.0's limit is now fourth. The first stage of the split
product (gain_s6 to part0_s7) is a carry-save array of majority cells and full adders, 26 cells of
which 17 are SLVT already. Its third largest stage is a slew buffer (load_slew96949, BUFx2 RVT, 42
ps) on a full adder's carry, which slew repair put behind FAx1, the kit's only full adder. Beyond
that buffer, margin would take Booth recoding of the partial products or a third product stage,
since the latency is 10 of the 12 cycles that the specification allows.

**Reset ports in shift mode.** With test_mode at 1 the reset ports drive their domains past the
synchronizers, and the shift SDC bounds every path from a reset port to a register by one core
period (1,000 and 909 ps). The worst is now reg_rst_n, through the AND with core_rst_n that forms
the status crossing's reset, the test bypass of its synchronizer and a buffer tree, into the
synchronous clear of the crossing's snapshot registers. Buffers make 12 of its 19 cells, so the
fan-out of the reset sets it. It has 198 ps in hand at 1.1 GHz and needs nothing.

**Paths between gated branches (hold paths 1 and 3).** The decoder's queue loads straight from the
store bank's read data register, through one inverter. The register sits behind a store clock gate
on the ungated trunk and the queue word behind the slice's gate and the decoder's own, so at FF the
capture clock arrives 29 ps after the launch clock. The two clock paths share only the root buffer,
whose 4.2 ps of pessimism is removed. Clock to QN, the inverter and the wire (49 ps) cover that
skew, the 8 ps of hold uncertainty and the hold time with 12.9 ps to spare, without any hold cell.
Path 3 is the same case from the tracker, behind its two gates, into slice 2, with 39 ps of skew and
one HB1 from hold repair. What limits both is the hold margin of the ECO round. It repairs hold to
15 ps on its own extraction, and its own end report at FF on this layout gives +15.04 ps as the
worst core_clk end, without path 1 among its five worst. So sign-off reads path 1 at least 2.1 ps
lower than the ECO round did. A higher ECO hold margin would give these paths margin, at a cost in
hold cells that was not measured for this layout. A smaller gap between the two extractions would
give it without more hold cells.

**SRAM address inputs (hold paths 2, 4 and 5, estimates).** Each bank's row register drives its
SRAM's addr_in through an address select (OA222), an inverter and one cell of the hold repair (an
HB2, and on path 4 a BUFx2 behind a slew buffer). The SRAM's clock pin has its own buffer off the
ungated trunk. It is clocked 34 to 41 ps after the row register, of which 12 to 17 ps is pessimism
removed, and the SRAM's view asks for 50 ps of hold time. The hold time and the SRAM's clock pin
come from the typical view, so these figures are estimates. A view of the SRAM at FF would settle
them. Until then, more margin would come from the same ECO hold margin as above.

**Scan hops at SS (hold at SS).** All five are scan hops, a flop's QN wired straight to the SI pin
of the next flop on its chain, with no cell between. The scan order by clock leaf makes such hops
the common case (run record Scan order by clock leaf). Four of the five join two flops of one leaf,
where pessimism removal leaves under 1 ps of skew, and path 4 crosses to the next leaf of slice 7
with 9 ps. The slack is then the launch flop's clock to QN at SS (41 to 50 ps) less the hold time
and the 8 ps of uncertainty, and all five launch flops are SLVT. Hold repair works at SS as well, to
12 ps behind the tree and 15 ps in the ECO round, so these hops are well clear of it and need
nothing. Hold at SS stays 17 ps above hold at FF, where clock to QN is shorter.

None of the next steps named above was tried on this layout, so their gains are not measured. The
clock and cell figures in these paragraphs are read from the same path reports, and the ECO round's
figure from its own end report at FF in the release run's layout folder.

Release 4.1
-----------

The paths below come from the first release run of both grades at 6d17564, at the release bars, on
final.def 13442775...f31d750 (run record Release 4.1 at 81d4554, Runs before this one), summarized
by ``make worst-paths-grades`` with ``BUILD=`` set to that run's build folder. The release run at
81d4554, on the same final.def, printed every path line below again. The layout changed from release
4.0 in its clock trunk routing and in 39 driver buffers on long nets (runs/clock_layers_4_1.rst and
runs/long_runs_4_1.rst), so placement and the tree moved. The classes are those of releases 3.0
and 4.0 in a new order, and the dark product, which release 4.0's own worst five did not hold, is
among them again. Setup differs between the grades by the 91 ps of the core period, and hold is the same at
both.

Setup at SS, func mode, at 1.0 and 1.1 GHz::

    1. slack +128.0 / +37.0 ps  group core_clk
       from slice[2].u_slice.u_lane.gain_s6[7]$_DFF_P_
       to   slice[2].u_slice.u_lane.part2_s7[20]$_DFF_P_
       depth 26 cells (3 buffers); largest stages (ps): SDFHx4_ASAP7_75t_L 68, OA331x1_ASAP7_75t_L 44, AO332x1_ASAP7_75t_SL 44
    2. slack +130.7 / +39.7 ps  group core_clk
       from slice[5].u_slice.u_lane.dark_s3[0]$_DFF_P_
       to   slice[5].u_slice.u_lane.dark_high_s4[19]$_DFF_P_
       depth 27 cells (5 buffers); largest stages (ps): SDFHx1_ASAP7_75t_L 76, AO222x2_ASAP7_75t_R 76, BUFx2_ASAP7_75t_R 44
    3. slack +132.4 / +41.4 ps  group core_clk
       from slice[0].u_slice.u_gain_decoder.code_zeros[0]$_DFFE_PP_
       to   slice[0].u_slice.u_gain_fifo.slot[4][3]$_DFFE_PP_
       depth 16 cells (2 buffers); largest stages (ps): SDFHx4_ASAP7_75t_R 83, AO332x1_ASAP7_75t_R 73, AO32x1_ASAP7_75t_R 63
    4. slack +133.3 / +42.3 ps  group core_clk
       from slice[4].u_slice.u_lane.gain_s6[2]$_DFF_P_
       to   slice[4].u_slice.u_lane.part0_s7[21]$_DFF_P_
       depth 26 cells (3 buffers); largest stages (ps): SDFHx2_ASAP7_75t_SL 66, AO332x1_ASAP7_75t_L 50, BUFx2_ASAP7_75t_R 42
    5. slack +134.2 / +43.2 ps  group core_clk
       from slice[2].u_slice.u_lane.gain_s6[7]$_DFF_P_
       to   slice[2].u_slice.u_lane.part2_s7[21]$_DFF_P_
       depth 25 cells (3 buffers); largest stages (ps): SDFHx4_ASAP7_75t_L 68, FAx1_ASAP7_75t_L 47, OA331x1_ASAP7_75t_L 44

Setup at SS, shift mode, at 1.0 and 1.1 GHz::

    1. slack +284.9 / +193.9 ps  group path delay
       from fabric_rst_n
       to   u_fill.entry_done[0]$_SDFF_PP0_
       depth 22 cells (4 buffers); largest stages (ps): AND4x2_ASAP7_75t_L 54, AO32x2_ASAP7_75t_SL 49, OR4x1_ASAP7_75t_SL 44

Hold at FF, func mode, both grades::

    1. slack +13.5 ps  group core_clk
       from u_store.bank[5].decoder[1].entry_row[3]$_DFFE_PP_
       to   u_store.bank[5].u_sram.u_ram
       depth 4 cells (1 buffers); largest stages (ps): SDFHx1_ASAP7_75t_R 37, OA222x2_ASAP7_75t_R 22, BUFx3_ASAP7_75t_L 15
       estimate: through u_store.bank[5].u_sram.u_ram, whose view is typical only
    2. slack +13.7 ps  group fabric_clk
       from map_tdata[8]
       to   u_fill.u_fifo.storage[7][8]$_DFFE_PP_
       depth 2 cells (2 buffers); largest stages (ps): HB2xp67_ASAP7_75t_R 23, BUFx4f_ASAP7_75t_R 16
    3. slack +13.8 ps  group core_clk
       from u_store.bank_rdata[323]$_DFFE_PP_
       to   slice[5].u_slice.u_gain_decoder.queue_word[2][3]$_DFFE_PP_
       depth 2 cells (0 buffers); largest stages (ps): SDFHx2_ASAP7_75t_R 41, INVx2_ASAP7_75t_R 8
    4. slack +13.9 ps  group core_clk
       from slice[2].u_slice.u_gain_fifo.slot[7][10]$_DFFE_PP_
       to   u_tracker0.write_index[1]$_DFF_P_
       depth 2 cells (1 buffers); largest stages (ps): SDFHx1_ASAP7_75t_R 39, HB1xp67_ASAP7_75t_R 17
    5. slack +13.9 ps  group fabric_clk
       from map_tdata[77]
       to   u_fill.u_fifo.storage[7][77]$_DFFE_PP_
       depth 2 cells (2 buffers); largest stages (ps): HB2xp67_ASAP7_75t_R 21, BUFx3_ASAP7_75t_R 16

The worst shift-mode hold at FF is path 1 again, at +13.5 ps.

Hold at SS, func mode, both grades::

    1. slack +30.6 ps  group core_clk
       from slice[0].u_slice.u_lane.difference_s6[3]$_DFF_P_
       to   slice[0].u_slice.u_lane.dark_term_s5[8]$_DFF_P_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 47
    2. slack +31.8 ps  group core_clk
       from u_frame_ctrl.cfg_track_shift[0]$_SDFFE_PP0P_
       to   u_frame_ctrl.flag_stage[10][0]$_SDFF_PP0_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx4_ASAP7_75t_SL 40
    3. slack +32.3 ps  group core_clk
       from slice[2].u_slice.u_lane.dark_s3[2]$_DFF_P_
       to   slice[2].u_slice.u_lane.dark_s2[0]$_SDFF_PP0_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx4_ASAP7_75t_SL 41
    4. slack +32.9 ps  group core_clk
       from slice[1].u_slice.u_lane.part0_s7[5]$_DFF_P_
       to   slice[1].u_slice.u_lane.gain_s5[6]$_DFF_P_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 48
    5. slack +33.5 ps  group core_clk
       from slice[0].u_slice.u_lane.part1_s7[0]$_DFF_P_
       to   slice[0].u_slice.u_lane.gain_s4[11]$_DFF_P_
       depth 1 cells (0 buffers); largest stages (ps): SDFHx1_ASAP7_75t_SL 44

The worst shift-mode hold at SS is path 1 again, at +30.6 ps.

**Gain product (setup paths 1, 4 and 5).** Release 3.0's limit is the worst again, now on slice 2's
third product part (gain_s6[7] to part2_s7[20]), 0.7 ps under release 4.0's worst. The path is 26
cells of the carry-save array, full adders and majority cells, 17 of them SLVT. Two BUFx2 slew
buffers stand behind FAx1 carry outputs and cost 71 ps together (load_slew89046 28 ps,
load_slew96934 43 ps), because FAx1 is the kit's only full adder and its carry output is weak. The
launch and capture flops hang off different level-3 buffers behind slice 2's clock gate. The capture
clock arrives 51.5 ps before the launch clock with the derates, and pessimism removal gives 33.9 ps
of that back. Margin would come from keeping those carry chains short at placement, so that no
slew buffer is needed behind FAx1, or from Booth recoding or a third product stage, since the
latency is 10 of the 12 cycles that the specification allows.

**Dark product (setup path 2).** Slice 5's dark product (dark_s3[0] to dark_high_s4[19]) is the
class of release 4.0's traced path (run record Setup repair behind the tree and the data slew,
release 4.0), back among the five worst. It is 27 cells, and five BUFx2 slew buffers on it take
156 ps together: one behind the launch flop's QN (an SDFHx1, 44 ps), one behind an inverter that
fans out to five loads (33 ps), and three behind FAx1 carry outputs (26 to 27 ps each). Pessimism
removal gives 41.3 ps back of the 52.3 ps by which the capture clock leads the launch clock. Margin
would come from a stronger launch flop and from the same short carry chains as for the gain
product.

**Decoder value stage (setup path 3).** Release 4.0's worst class is third, at +41.4 ps, with the
same logic and the same remedies as in the Release 4.0 section above.

**Reset ports in shift mode.** The worst is now fabric_rst_n into the fill's entry_done register,
through its test bypass and the fill's reset logic (22 cells, 4 buffers). It has 194 ps in hand at
1.1 GHz and needs nothing.

**Hold at FF (paths 1 to 5).** The five ends lie within 0.4 ps of each other, at the ECO round's hold
margin of 15 ps less the gap between its extraction and sign-off's. Path 1 is a bank's row register
into its SRAM's address pin, which rests on the SRAM's typical view (estimate). Paths 2 and 5 are map
stream inputs into the fill FIFO. Their input delay counts from the FIFO's clock arrival, and an HB2
of hold repair sits behind each port. Path 3 is release 4.0's path 1, the store's read data register
into a decoder's queue, the class of release 4.0's path 1 on another bit, and path 4 a scan hop
from slice 2's gain FIFO to the tracker behind one HB1. The ECO round's own
end report at FF gives +15.03 ps as the worst core_clk end and +15.08 ps for fabric_clk, so sign-off
reads the worst ends about 1.5 ps lower. A higher ECO hold margin, or a smaller gap between the two
extractions, would give all five margin, at a cost in hold cells that was not measured.

**Scan hops at SS (hold at SS).** All five are scan hops, a flop's QN wired to the next flop's SI
with no cell between, as in release 4.0. Four join two flops of one leaf, and path 4 crosses from
slice 1's leaf 34 to its leaf 35. They need nothing.

None of the next steps named above was tried on this layout. The figures come from the same path
reports and from the ECO round's end report in the release run's layout folder.
