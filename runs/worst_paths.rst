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
