First placement of the whole chip
=================================

The tree at d56a20d was synthesised (``make synth``) and taken through
``make -k place picture``: floorplan, pad ring, memories, scan swap, power
grid, a first placement by wire length, scan stitch, the timing-driven
placement, the scan-enable tree, repair_design, detailed placement, and a
report of each mode at the slow corner on estimated wires. Synthesis took
13 s and the layout stages 51 s on 8 threads. Clocks are ideal, so hold
and the port budgets wait for the tree.

The stages ran clean to a legal placement, and the floorplan check passed
on the grid and on the placement. The run stops at the report stage,
because every mode finds unconstrained endpoints (below).

Size
----

==========================  =============  =============
figure                      floorplan      placed
==========================  =============  =============
core (um)                   2,290 x 2,291  2,290 x 2,291
die (um)                    3,031 x 3,031  3,031 x 3,031
cells                       70,399         84,924
cell area (um2)             1,652,855      1,774,275
memories (um2)              1,703,259      1,703,259
utilisation                 63.98%         66.29%
==========================  =============  =============

The floorplan counts each flop at the size of its scan twin, which the
swap puts in at once. Placement added 14,500 cells: 2,600 for the scan
enable, about 2,050 tie cells that repair splits per load, and the
buffers of repair_design. The die is larger than the plan's 2.75 mm
because the kit's bond pads (70 um) and the seal ring's space (70 um) lie
outside the 180 um pads.

Scan
----

18,182 flops in four chains of 4,545 and 4,546, with 6 lockup latches,
all in chain 0. Chain 0 starts with the falling-edge flops of the four
test-muxed clocks (mux synchronisers and the SPI output flops), then the
rising-edge flops of the receive MAC, SPI and transmit MAC trees, then
``clk_sys``. Chains 1 to 3 are ``clk_sys`` alone.

The scan enable decided one change. As placement's repairs left it, the
enable ran from its pad through 27 buffers, mostly of drive 1, in chains
across the die; the scan-enable tree is now rebuilt from the pad net after
the timing-driven placement, by halving the ends across the die until a
group fits one buffer::

    before: u_pad_scan_en/p2c 20.48 ns ... spi_io_oe[1]/SCE 30.97 ns   (27 stages)
    after:  u_pad_scan_en/p2c 21.13 ns ... spi_io_oe[2]/SCE 24.98 ns   (8 stages)

==================  ============  ==========  ============
tree                pad to SCE    stages      cells
==================  ============  ==========  ============
repairs alone       10.5 ns       27          3,115
rebuilt             3.9 ns        8           2,707
==================  ============  ==========  ============

The first figure is from the same flow at 7cdc517 on the RTL of 3a7a202,
the second from d56a20d.

Timing at the slow corner
-------------------------

Setup, worst slack and total in ns, by path group:

==============  ==================  ==================  ==================
group           mii                 rmii                scan_shift
==============  ==================  ==================  ==================
clk_sys         -1.09 / -7.48       -1.09 / -7.48       -7.21 / -237.88
mii_rxclk       -1.11 / -1.11       0.00 / 0.00         not timed
mii_txclk       -1.04 / -1.04       0.00 / 0.00         not timed
rmii_refclk     0.00 / 0.00         -1.31 / -2.55       not timed
sclk            -2.00 / -3.47       -2.00 / -3.47       not timed
asynchronous    -0.70 / -25.78      -0.70 / -25.78      -0.74 / -29.49
path delay      -19.11 / -19.16     -19.11 / -19.16     -0.15 / -1.38
==============  ==================  ==================  ==================

Hold is -0.70 ns in every mode, at the memories' inputs (about 0.7 ns of
hold against ideal clocks), for the tree and the delay cells to settle.

- ``clk_sys`` in the functional modes: 40 gate levels from
  ``u_socket_array.u_descriptor.figure_valid`` to ``u_socket_array.current``,
  as synthesis foretold. The RTL must cut it.
- ``sclk``, ``mii_rxclk`` and ``mii_txclk`` in the functional modes: the
  worst paths are the scan chain's joins between trees (a lockup latch or
  a falling-edge flop into the next tree's SCD), which the functional
  constraints time as crossings.
- ``path delay``: the 25.3 ns SPI input delay of ``spi_cs_n`` counts into
  the 8 ns bound to ``u_host.u_cross.u_sync_cs``.
- ``scan_shift``: ``scan_en`` arrives 20 ns after the rising edge and is
  taken by falling-edge scan flops at 20 ns.
- ``asynchronous``: recovery from ``u_mode_ctrl.core_rst_q`` and from
  ``rst_n`` through the reset tree, 0.7 ns over the 8 ns bound.

Unconstrained endpoints
-----------------------

=============  ============================================================
mode           endpoints
=============  ============================================================
mii, rmii      ``scan_out[0..3]``, which the chains now drive
scan_shift     D of ``u_host.u_cross.u_sync_cs.sync_q1`` and of the six
               ``u_mac_rx`` input flops (``rxd_q``, ``dv_q``, ``er_q``),
               behind the false paths from the functional inputs
=============  ============================================================

Floorplan check on a bad input
------------------------------

A copy of the placed DEF with bank 3 turned to R180 and one link of chain
2 cut::

    FAIL memory u_core.u_sbuf.bank3.u_macro stands in S, not R0 or MX
    FAIL bank u_core.u_sbuf.bank3.u_macro faces away from its band's channel
    FAIL chain 2 branches or stops after u_core.u_socket_array.g_socket\[15\].u_bank.state\[110\]$_DFF_PP1_
    FAIL chain 2 does not reach scan_out[2]
    FAIL 591 scan flops are in no chain, such as ['u_core.u_arp.aw_data\\[0\\]$_DFFE_PP0P_']
    FAIL chain lengths [4545, 4546, 3954, 4546] are not balanced
    check_floorplan: 6 failures

Not checked
-----------

Routing, the clock tree, hold repair, IR drop and the fast corner are
later stages. The grid passed check_power_grid on VDD, VSS, IOVDD and
IOVSS, and wide TopMetal2 lines keep 5 um apart.
