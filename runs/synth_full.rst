First synthesis of the whole RTL
================================

The RTL at c636405 (the socket array just filled) was synthesised at the
slow corner with ``SOCKETS`` at 16, the planned value, and at 8 and 24 for
the scaling. Each run takes about 20 s of CPU.

Size
----

==========  =======  =========  =================  ==============  ===========
SOCKETS     cells    registers  buffers and ties   area (mm2)      clk_sys
==========  =======  =========  =================  ==============  ===========
8           56,986   14,002     3,679              3.611           -1.44 ns
16          70,109   18,145     4,451              3.908           -1.46 ns
24          83,169   22,288     5,159              4.204           -1.19 ns
==========  =======  =========  =================  ==============  ===========

Cell counts include the 57 pads and 12 memories. Each socket adds about
1,640 cells and 517 registers, so even 24 sockets stay near 83,000 cells,
about 17,000 under the planned 100,000. At 16 the standard cells take
1.38 mm2 beside 1.70 mm2 of memories, 3.09 mm2 placed. The last column is
synthesis's own estimate of the layout, given at the end of its log, whose
paths are the ones listed below.

Worst paths by unit
-------------------

From ``units.txt`` at 16 sockets, the worst of the 2,000 worst endpoints,
ideal clocks, wires by fan-out and wide nets taken as buffered::

    u_core.u_socket_array  -2.704  1946 failing  u_descriptor.f_mss[1] -> g_socket[0].u_bank.desc[16]
    u_core.u_tx_builder    -0.813     7 failing  rst_n -> ident_next[15]
    u_core.u_timer_scan    -0.382    47 failing  div_count[4] -> div_count[22]

- Socket array: from the descriptor stage's MSS field to every bank's
  descriptor register there are 35 gate levels, ending in a NOR4 that
  drives 16 banks (1.8 ns alone). It grows with the socket count (-1.83 ns
  at 8, -3.82 ns at 24) and wants one more register stage ahead of the
  broadcast.
- Transmit builder: the core reset reaches data inputs as well as reset
  pins, through the scan bypass of the reset (see below).
- Timer scan: the 24-bit tick divider is a single carry chain.

Ports and crossings by mode
---------------------------

OpenSTA on the same netlist, ideal clocks, slow corner, each mode's
constraints:

==========  =============  =============  =============  =============  ============
mode        PHY in         SPI in         PHY out        SPI out        CS to core
==========  =============  =============  =============  =============  ============
mii         7.75 / 10.37   2.71 / 2.34    6.13 / 2.02    6.24 / 2.43    -18.62
rmii        2.15 / 2.37    2.71 / 2.34    6.53 / 2.02    6.24 / 2.43    -18.62
scan_shift  not timed      not timed      not timed      not timed      not timed
==========  =============  =============  =============  =============  ============

Figures are setup / hold slack in ns. The trees will take up to 3.5 ns of
the hold figures. In scan_shift only scan_en is timed before the chains are
stitched (18.33 ns setup, 0.48 ns hold). Every other path into a
synchroniser meets its 8 ns bound with over 7 ns to spare; the reset nets
are still unbuffered, so their bounds are not judged here. The CS synchroniser
path is the open item of ``synth_constraints.rst``.

The early sign-off run (constraints, coverage of endpoints, exceptions)
passes in all three modes on this netlist.

Reset bypass
------------

Every reset that test mode bypasses (``rst_sync``, ``rst_sync_neg``, the
core and SPI resets in ``mode_ctrl`` and ``host_spi``) is written as a
choice, ``test_mode ? pin reset : synchronised reset``. Synthesis builds a
choice ahead of a reset pin from gates, with the consensus term of the two
arms, so that it cannot pulse while its select and an arm change together.
That term carries the pin reset past the select, so in the functional modes
``rst_n`` reaches every core reset pin directly, and the crossing check finds
the raw reset and the MAC reset requests feeding registers that are not
synchronisers::

    fail reset/rst_n: rst_n to u_clocks.u_rxmux.enable_mii: stage 1 of 2
    (u_clocks.u_rxmux.enable_mii) must feed one flip-flop of its own clock
    and nothing else

With each of these choices made a single ``sg13g2_mux2_1`` behind a small
wrapper, the crossing check passes in every mode, and the cell count rises
by 241. The RTL has not been changed yet.

Not checked
-----------

Hold is not timed by synthesis, clock and reset nets are unbuffered, and
the scan chains do not exist yet, so no figure here stands for the layout.
