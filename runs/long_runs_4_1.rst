Long upper-layer runs, release 4.1
==================================

On release 4.0's final layout (final.def c6ebfe81...) the worst long run on M6 and M7 was
u_store.bank[6].u_sram._007_, 41.1 um of M7 driven by an AO21x2. Sign-off's extraction read its
slew at 62.2 ps, 11.0% over the flow's 56.0 ps, which is more than the 7% that the ECO's long-run
step allows for, and that step sized only buffers. This record traces the net, gives the fix
(7c3d609) and lists the worst long runs after it.

Where the gate stood
--------------------

u_store.bank[6].u_sram._029_ is bank 6's chip enable gate. Synthesis named it after the SRAM
wrapper, which has no logic of its own, because its output is the wrapper's ce input. Its three
inputs come from bank select logic that it shares with bank 7 (u_store._1435_, _1436_, _1513_ and
_1532_, at x = 107.8 to 108.3 um, y = 134.5 to 135.8 um), in the channel east of bank 7. The
placer put the gate among them, at (105.4, 135.8) um. Its one load, bank 6's ce_in pin, is at the
north end of bank 6's east edge, near y = 198 um and 62 um away. Placement's slew repair then
buffered the net as far from the gate as the slew limit allowed: a BUFx5 (load_slew89349) at
y = 176.9 um, so that the AO21x2 drove 41.1 um of M7 up the channel. Two hold buffers stand at the
pin.

The ECO's long-run step passed over the net twice. Its slew of 56.0 ps plus the 7% gap stays under
the step's 64.7 ps target, and an AO21x2 is not a buffer, so the step could not have sized it.
The second-worst gate-driven run had the same cause: _2911_, an OA21x2 at (109.3, 58.9) um that
feeds both trackers, drove 63.2 um to slew buffers at x = 94 and 155 um (58.0 ps at sign-off).

Fix
---

Placement now buffers long nets at their driver. After the first slew repair, a net with at most
four loads and at least 30 um between its pins, driven by a logic gate, gets a BUFx4f beside its
driver, and the setup and slew repairs that follow size it for the run. Buffers, inverters, flops
and SRAM outputs keep their nets. On the release 4.1 candidate that step buffered 39 nets. Bank 6's
chip enable gate now drives only a short net to its buffer (long_drive92380). _2911_ was not
buffered, because its slew buffers now stand 26.5 um apart, and it is no longer a long run
(28.8 ps at sign-off).

The ECO's long-run step now considers every driver of a run with at least 20 um on M6 and M7
whose slew, with the gap added, comes near the bar. A buffer or inverter takes its next size, and
a logic gate the next drive of its own function in the same Vt. A gate or flop with no stronger
drive gets a buffer beside it, and an SRAM output, whose drive is fixed, is listed and left. On the
candidate no run came near the bar (``Long runs: 0 drivers sized up, 0 buffered`` in the ECO log).

We built the driver buffers once before the first slew repair as well. The repair then had 140
such nets to work from, and although setup came out 2 ps better, hold cells rose by 131 and the
data slew by 0.8 ps, so the step was moved behind the repair. Both builds carry the clock layer
fix of the run record Clock trunks on M6 and M7, release 4.1, and each was judged by
``signoff run --only slack,electrical`` at 1.1 GHz:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 4.0
     - Buffers before the repair
     - Buffers after the repair (kept)
   * - driver buffers inserted at placement
     - none
     - 140
     - 39
   * - sign-off setup at SS, func, 1.1 GHz
     - +37.7 ps
     - +39.0 ps
     - +37.0 ps
   * - sign-off hold at FF; at SS
     - +12.9 ps; +29.8 ps
     - +13.5 ps; +31.1 ps
     - +13.5 ps; +30.6 ps
   * - sign-off data slew at SS
     - 64.1 ps
     - 64.9 ps
     - 64.4 ps
   * - hold repair cells in final.def
     - 2,319
     - 2,450
     - 2,249
   * - flow setup at SS after the ECO round
     - +26.8 ps
     - +33.0 ps
     - +32.3 ps

Release 4.0's column is its release run. The candidate is the layout at 7c3d609 (final.def
13442775...).

Worst long runs after the fix
-----------------------------

``make slew-gap`` on the candidate, with the SS extraction of its 1.1 GHz sign-off run above, gives
a largest gap of 5.29 ps between the flow's extraction and sign-off's over all data pins above
50 ps (6.18 ps on release 4.0). Over the 1,337 long runs the largest gap is also 5.29 ps (12.7%),
on slice[0].u_slice.u_clock_gate._08_, whose slew stays under 50 ps. The ten worst long runs by
sign-off's slew, from the report:

::

    net                     driver                    wire um  flow ps sign-off  gap ps   gap %
    net80592                BUFx2_ASAP7_75t_R            53.3    57.83    57.60   -0.23   -0.4%
    net80591                BUFx2_ASAP7_75t_R            43.8    51.91    55.84    3.93    7.6%
    net80587                BUFx2_ASAP7_75t_R            38.0    51.74    55.80    4.06    7.8%
    net87304                BUFx5_ASAP7_75t_R            38.9    55.89    55.78   -0.10   -0.2%
    net80940                BUFx2_ASAP7_75t_R            25.8    53.90    55.35    1.44    2.7%
    net86191                BUFx2_ASAP7_75t_R            21.1    54.05    55.17    1.12    2.1%
    u_tracker1.u_sram._002_ BUFx2_ASAP7_75t_R            36.0    55.53    54.55   -0.98   -1.8%
    net80942                BUFx2_ASAP7_75t_R            50.0    51.19    53.61    2.42    4.7%
    net80945                BUFx2_ASAP7_75t_R            42.3    51.57    53.43    1.87    3.6%
    net80623                BUFx2_ASAP7_75t_R            34.3    52.40    53.36    0.95    1.8%

The worst long run now reads 57.6 ps at sign-off, against 62.2 ps. Every one of the ten is driven
by a buffer: four by input port buffers, five by placement's slew buffers, and
u_tracker1.u_sram._002_ by the driver buffer that now stands beside its OR2x6.

Open points
-----------

The placement rule covers nets of up to four loads with 30 um between their pins. About a dozen
runs of 20 um or more on M6 and M7 are still driven by logic gates, on nets with more loads or
closer pins. The largest gap of the final layout, 12.7%, is on one of them
(slice[0].u_slice.u_clock_gate._08_, an OR5x1), at a slew under 50 ps.

Four long runs have their pins within 20 um of each other, and the ECO's long-run step, which
first skips nets whose pins lie that close, passes over them. On the candidate they read 27 to
41 ps at sign-off. The step's 7% gap is unchanged, so a run with a gap like release 4.0's 11%
would still need 2 ps more room than the step gives it. The release run's figures are in
runs/release_4_1.rst.
