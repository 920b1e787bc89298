Integration notes
=================

Meerkat-TOE is delivered as one chip with its pad ring. This note is for the
board and the chip integration: what the chip needs from its clocks, pins and
supplies, and which views the build hands over.

Hand-off views
--------------

``make handoff`` writes the views of the final routed database into
``build/handoff/`` in a few minutes. None of them is committed; each
is rebuilt from the checkout. The modes are ``mii``, ``rmii`` and
``scan_shift``, and the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

================================  ===============================================
view                              contents
================================  ===============================================
``meerkat_toe.gds``               the chip: cells, pads, bond pads, seal ring
                                  and fill
``meerkat_toe.lef``               the chip's outline, the bond pads as pins on
                                  TopMetal2, and every metal blocked over the die
``meerkat_toe_MODE_CORNER.lib``   a timing model for each mode and corner
``meerkat_toe.v``                 the routed netlist with scan, without bond
                                  pads and fillers
``meerkat_toe_CORNER.spef``       parasitics of each corner
``MODE.sdc``                      the constraints of each mode, with
                                  ``board.sdc``, ``clocks.sdc``, ``host.sdc``
                                  and ``crossings.sdc``, which they read
================================  ===============================================

The parasitics come from one extraction with the kit's nominal rules and
the technology LEF's via resistance. The slow file scales every capacitance
by 1.12 and the fast one by 0.88 through its ``*C_UNIT`` line, the spread of
the kit's maximum and minimum rule sets, as sign-off does.

Each corner's models are written in a session of their own, from these
parasitics and the mode constraints without the board's driving cell, so an
input arc holds only the chip's own delay. Note the following limits of the
models:

* Path exceptions with ``-to`` or ``-through`` are left out, so a model can
  be tighter than sign-off where such an exception applies.
* Every supply is given the core voltage of the corner, though the pads in
  them are timed with the I/O ring at 3.0 V, 3.3 V and 3.6 V.

Clocks
------

All five clocks are asynchronous to each other.

``clk_sys``
  125 MHz with a duty cycle between 45% and 55%. In ``scan_shift`` the tester
  drives it at 25 MHz.

``rmii_refclk``
  50 MHz with a duty cycle between 49% and 51% and edges of at most 1 ns
  (10% to 90%). The input pad delays the falling edge about 0.55 ns more than
  the rising one at the slow corner, so a 50% reference already leaves a low
  phase of only about 9.3 ns at the clock mux output, against the 9 ns minimum
  pulse width that the MAC clocks need. A reference outside these bounds can
  break that margin.

``mii_txclk``, ``mii_rxclk``
  25 MHz at 100 Mb/s, 2.5 MHz at 10 Mb/s, from the PHY, 35% to 65% duty as
  the MII standard allows.

``sclk``
  Up to 33 MHz, SPI mode 0, running only while ``spi_cs_n`` is low.

A board is built for one PHY. On an RMII board the MII clock pins may be left
without a clock but must be tied to a level; the host selects RMII after
reset, and the MAC clock muxes then wait only for the reference. Switching
between live clocks is supported for a board that carries both.

Pins
----

* ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` must be tied low on a
  board. ``scan_out[3:0]`` may be left open.
* ``phy_rx_er`` is sampled in both modes; tie it low if the PHY has no
  RX_ER.
* Every output and ``spi_io`` is timed with 10 pF of board load. The
  bidirectional pad's tables stop at 10 pF, so a heavier SPI bus is outside the
  characterised range.
* ``irq_n`` is a push-pull output, active low.

Resets
------

``rst_n`` must stay low for at least 2 us, and ``spi_cs_n`` must stay high for
at least 3 us after ``rst_n`` rises. *Meerkat-TOE interface* gives the effect
and length of each soft reset and the status the SPI port returns meanwhile.

Supplies
--------

Each side carries two core supply pairs (``VDD``, ``VSS``) and one I/O pair
(``IOVDD``, ``IOVSS``). The core runs at 1.2 V (1.08 V to 1.32 V over the
corners) and the I/O ring at 3.3 V.
