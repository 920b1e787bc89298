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

From the ``rmii`` run::

    the clock of 8.00 ns is missed by 18.65 ns, at clk_sys, sclk by 29.35 ns,
    rmii_refclk by 4.88 ns, mii_rxclk by 9.20 ns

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

Open
----

The CS synchroniser path stays bounded in sign-off's modes, where it will
miss by about 18 ns, since no bound of one core period can hold a path that
starts 25.3 ns after an SCLK edge. Either the core stops sampling the CS
pin (the not-ready flag is its only reader) or the miss is listed with its
figure. The multicycle needs the bench to assert that the first SCLK edge
after CS falls is a rising one, at least 5 ns later.
