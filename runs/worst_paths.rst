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
