ECO hold margin for flat timing at the chip
===========================================

The whole sign-off run at fe1065f passed with a worst hold slack of +6.3 ps at FF. Every path
near that figure is a scan hop, a flop's QN wired straight to the SI pin of its neighbour on
the chain, and the ECO stage padded hold only to 2 ps on its own extraction. A block's hold
has read 4 to 6 ps worse in a chip's flat timing than in the block alone, so that margin
would be gone at the first top-level run.

The ECO stage's hold margin was raised from 2 to 12 ps, and the ECO, finish and GDS stages were
run again on the routed database of the same layout scripts, on 4 threads (1 min 54 s), then
``signoff run --only slack,electrical,clocks,routing`` on the result (19 min on 4 threads).
The ECO's own report after the change::

    final |     345 |    2209 |            0 |    +0.7% |  13.555 |   0.000 | slice\[5\].u_slice.u_lane.gain_s6\[3\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 2209 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off checks of that run::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       22 of 22 items passed
    figures: wire_length_um=4.7074e+05 period_ns=1 setup_slack_ns=0.023599 hold_slack_ns=0.013261

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Margin 2 ps (fe1065f)
     - Margin 12 ps
   * - ECO hold buffers
     - 665
     - 2,209
   * - worst hold at FF, func and shift
     - +6.3 ps
     - +13.3 ps
   * - worst setup at SS, func
     - +23.7 ps
     - +23.6 ps
   * - wire length
     - 469,389 um
     - 470,740 um
   * - router violations after the ECO
     - 0
     - 0

The worst hold paths are still scan hops (slice 5 gain_s6[2] to gain_s6[3], and the decoders'
queue words). The change went into the ECO stage, and the release run rebuilds the layout with
it. This run did not judge DRC, LVS or power, which the release run's whole sign-off does.
