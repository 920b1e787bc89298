Synthesis constraints
=====================

The first runs of synthesis on the partly written RTL (26,000 cells, the
socket array still a stub) were used to check that synthesis times the
same paths as sign-off. Three faults of the constraints, as synthesis read
them, set its aim on paths that do not exist or cannot be mended.

Causes
------

- Synthesis holds a case-analysis constant only at the pin that it names.
  With ``rmii.sdc`` alone, ``test_mode`` held at its port did not reach the
  test muxes, and the gate enables held at the latch gates did not stop the
  shut gate's clock. The MAC registers were then timed against ``clk_sys``
  and against the MII clocks as well as the RMII reference.
- Synthesis times a path from each ``spi_io`` input to the same pin as an
  output, through the board load, which missed ``sclk`` by 29 ns.
- ``spi_cs_n`` reaches the core's CS synchroniser directly, and its 25.3 ns
  input delay to SCLK counts against the 8 ns bound of the crossing, a miss
  of 18.6 ns. It also reaches the falling-edge SPI output flops, whose
  recovery the timer checked at the falling edge before the CS release, a
  miss of 13 ns.

The worst paths of the ``rmii`` run, from ``units.txt``::

    (ports)            -29.350   9  spi_io[0] -> spi_io[0]
    u_core.u_host      -18.681   9  spi_cs_n -> u_core.u_host.u_cross.u_sync_cs.sync_q1$_DFF_PP0_/D
    u_core.u_mac_rx     -9.233   5  phy_rxd[0] -> u_core.u_mac_rx.rxd_q[0]$_DFF_PP0_/D

Fixes
-----

- ``constraints/synthesis.sdc`` sources ``rmii.sdc``, the tightest mode for
  the MACs, holds the unselected clock inputs of the test muxes and the
  shut MII gates' inputs of the MAC clock muxes, and cuts the ``spi_io``
  path from the pin to itself and the ``spi_cs_n`` path into the core.
  Sign-off does not read this file.
- ``constraints/host.sdc`` checks the recovery of the falling-edge output
  flops at their first active edge after CS falls (a multicycle of two),
  since in mode 0 SCLK idles low and the first edge after CS is a rising
  one. It stays in every functional mode.

====================  =============  ====================  ================
run                   clk_sys (ns)   sclk (ns)             MAC clocks (ns)
====================  =============  ====================  ================
synth_rmii_sdc        -18.65         -29.35                -9.20
synth_cs_before       -18.62         -12.99                met
synth_cs_after        -0.83          -0.39                 met
====================  =============  ====================  ================

Pins that are timed and synchronised
------------------------------------

The CS synchroniser path stayed bounded in sign-off's modes after these
runs, and would have missed there by about 18 ns, since no bound of one
core period can hold a path that starts 25.3 ns after an SCLK edge. Later
RTL added a second such pin, ``phy_rx_dv``, which the core samples to count
frames that arrive while the receive MAC is held (23.5 ns short at the
first placement).

Both pins now keep their budgets against virtual copies of their pad
clocks at the pins (``sclk_board``, ``mii_rxclk_board``,
``rmii_refclk_board``), which clock no register, and carry a second input
delay of 0 against ``pins_async``, a virtual clock of no phase. The board
clocks are cut from ``clk_sys`` and ``pins_async`` from the pad clocks, and
the paths from ``pins_async`` into the core's synchronisers have the same
8 ns bound as every other crossing. The synthesis-only cut of the CS path
went with it.

======================  =====================  =====================
path                    before (ns)            after, placed (ns)
======================  =====================  =====================
spi_cs_n to u_sync_cs   -18.62 (netlist)       4.67
phy_rx_dv to u_sync_dv  -23.49 (placed)        3.24
======================  =====================  =====================

The multicycle of the SPI output flops needs the bench to assert that the
first SCLK edge after CS falls is a rising one, at least 5 ns later.
