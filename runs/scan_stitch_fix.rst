Scan stitch: synchroniser first stages and the falling-to-rising join
=====================================================================

The first routed layout failed two checks on its scan chains. The crossing
check of the sign-off found lockup latches behind the first stages of two
mux synchronisers, and the scan shift simulation measured chain 0 one stage
longer than its flops. Both came from the stitch stage, which we changed in
e9b0b39, with the floorplan check's chain rules in 5449a22.

We compared the stitch before and after on one netlist, synthesised from
the RTL of ae94bf5 (84,633 cells, 22,541 flops). Each side was taken through
the floorplan and placement stages, the floorplan check, the scan shift
simulation on the netlist written from the placed DEF, and the crossing
check of the sign-off with the placed DEF as its layout. The stages ran on
8 threads in about 40 s, the crossing check in 40 s and the simulation in
5 s.

Synchroniser first stages
-------------------------

The stitch ordered each clock tree's flops by place alone, so the two
stages of a synchroniser could fall anywhere in their tree's run, in either
order. Where a first stage came last before a change of tree, the lockup
latch became its second load::

    fail synchroniser/u_core.u_mode_ctrl.sel_mii: u_core.u_mode_ctrl.sel_rmii to
         u_clocks.u_rxmux.u_sync_sel_rmii.sync_q1: stage 1 of 2 (u_clocks.u_rxmux.u_sync_sel_rmii.sync_q1)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_2,
         u_clocks.u_rxmux.u_sync_sel_rmii.sync_q2
    fail reset/rst_n: rst_n to u_core.u_rst_mactx.sync_q1: stage 1 of 2 (u_core.u_rst_mactx.sync_q1)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_6,
         u_core.u_rst_mactx.sync_q2

On this netlist the same fault hit the transmit MAC's reset synchroniser as
well as a mux synchroniser. The first routed layout showed it at
``u_txmux.u_sync_rmii_enabled`` and ``u_txmux.u_sync_sel_rmii``.

The stages of each synchroniser (``sync_q1``, ``sync_q2`` of the four
synchroniser wrappers) now enter the order together, first stage ahead, at
the place where the walk meets the first of them. A cut between chains
moves on past a synchroniser, so no chain ends on one. Every first stage
therefore feeds its own second stage in shift as well. After stitching,
the stage fails if any first stage drives a lockup latch, a scan output or
a flop of another tree or edge.

Lockup latch by edges
---------------------

Every flop of the library takes the rising edge at its clock pin, and a
falling-edge flop sits on an inverted leaf. The old rule put a latch open
while that pin is low at every change of tree, and one open while it is
high between two falling-edge flops. At the join from the last falling-edge
SPI flop to the receive MAC tree, the latch on the inverted SPI leaf opened
while ``clk_sys`` was high, that is on the capturing edge itself. The
capturing flop took the old bit, and the chain gained a stage. Between two
falling-edge trees the latch opened on the launching edge, so it added no
stage but held nothing against skew.

The latch is now chosen by the launching and capturing edges:

============  ============  =================================================
launching     capturing     at a change of tree
============  ============  =================================================
rising        rising        latch open while the launching clock pin is low
falling       falling       latch open while the launching clock pin is low
falling       rising        no latch
rising        falling       refused, since falling-edge flops lead
============  ============  =================================================

A falling-edge flop into a rising-edge one needs no latch, because the
capture comes half a cycle after the launch and the next launch half a
cycle after the capture. Falling-edge flops stay at the head of chain 0,
ahead of every rising-edge flop.

Results
-------

=============================  =========================  =========================
figure                         before                     after
=============================  =========================  =========================
flops per chain                5,635 / 5,635 / 5,635 /    5,635 / 5,635 / 5,635 /
                               5,636                      5,636
lockup latches                 7                          6
chain 0 in shift               5,636 stages               5,635 stages
pattern bits wrong             none of 257 a chain        none of 257 a chain
crossings                      15 of 18 items             18 of 18 items
floorplan check                6 failures                 pass
=============================  =========================  =========================

The simulation's lines for chain 0::

    before: SCAN chain 0 length 5636 expected 5635, 0 of 257 pattern bits wrong, 0 unknown
    after:  SCAN chain 0 length 5635 expected 5635, 0 of 257 pattern bits wrong, 0 unknown

On the older netlist of the first routed layout (22,895 flops) chain 0
went from 5,724 stages to 5,723, its flop count. The crossing check on that
layout passes every synchroniser item and still fails the two reset items
that the first sign-off traced to the netlist's age.

In both functional modes the worst paths of the ``mii_rxclk``,
``mii_txclk`` and ``rmii_refclk`` groups ended at the latches between the
falling-edge trees, at zero slack by time borrowing, because those latches
opened on the launching edge. After the fix no join is at zero slack, and
where a latch is still the worst path of its group it has 9.06 ns
(``mii``) or 18.63 ns (``rmii``) to spare. The other differences in placed
timing follow from a different placement. On the older netlist the
recovery from ``rst_n`` in ``mii`` moved from +0.13 to -0.47 ns, and on the
newer one from +0.36 to +0.68 ns.

Checks on bad inputs
--------------------

The floorplan check on the layout stitched by the old stage::

    FAIL chain 0: lockup latch scan_lockup_0_0 after u_clocks.u_rxmux.enable_mii$_DFF_NN0_ opens while the launching clock pin is high
    FAIL chain 0: lockup latch scan_lockup_0_1 after u_clocks.u_txmux.u_sync_rmii_enabled.sync_q2$_DFF_NN0_ opens while the launching clock pin is high
    FAIL chain 0: lockup latch scan_lockup_0_2 after u_clocks.u_rxmux.u_sync_sel_rmii.sync_q1$_DFF_NN0_ opens while the launching clock pin is high
    FAIL chain 0: synchroniser first stage u_clocks.u_rxmux.u_sync_sel_rmii.sync_q1$_DFF_NN0_ feeds lockup latch scan_lockup_0_2
    FAIL chain 0: lockup latch scan_lockup_0_3 after u_core.u_host.u_spi.spi_io_out\[2\]$_DFF_NN0_ opens while the launching clock pin is low
    FAIL chain 0: synchroniser first stage u_core.u_rst_mactx.sync_q1$_DFF_PN0_ feeds lockup latch scan_lockup_0_6
    check_floorplan: 6 failures

The stage's own check, on a copy of the stage without the grouping of
synchroniser stages::

    synchroniser first stage u_clocks.u_rxmux.u_sync_sel_rmii.sync_q1$_DFF_NN0_ feeds scan_lockup_0_2/D
    synchroniser first stage u_core.u_rst_mactx.sync_q1$_DFF_PN0_ feeds scan_lockup_0_5/D
    2 synchroniser first stages feed a lockup latch, a scan output or another tree

Open and unchecked
------------------

* Everything here was run on placed layouts. The routed layout, hold at
  the joins with propagated clocks and a whole sign-off wait for the tree
  and routing stages to run on the new stitch.
* The ``scan_shift`` placement report stops on one unconstrained endpoint
  of the newer netlist (D of ``u_core.u_rx_parser.side_active``), with the
  old stitch and the new alike. The runs table takes that mode's figures
  from its partial summary.
* ``scan_in[0]`` into the falling-edge flop at the head of chain 0 misses
  by 3.62 ns in ``scan_shift`` (1.98 ns with the old order, which started
  with another flop). The scan inputs are budgeted at 20 ns after the
  rising edge, which is when the head flops capture, so this path fails
  whatever flop leads.
* Recovery from ``rst_n`` in ``scan_shift`` misses by 5.49 ns after the fix
  and 6.28 ns before it, with every reset following the pin in test mode.
* The setting for a latch open while its clock is high is no longer used
  by the stitch.
