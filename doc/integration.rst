Integration notes
=================

Meerkat-TOE is delivered as one chip with its pad ring. A board gives it the
core and I/O supplies, a 125 MHz system clock, one PHY (MII or RMII) and a
host microcontroller on quad SPI. The host configures the chip and selects
the PHY interface by register after reset. These notes cover what a board
and its host firmware must do. The registers and the protocol are specified
in *Meerkat-TOE interface*, and the pins by side in *Meerkat-TOE
specification*, section Pins.

Supplies and power-up
---------------------

Each side of the ring carries two core supply pairs and one I/O pair, 24
supply pads in all.

==========  ====================  =======================================
supply      nominal               range over the corners
==========  ====================  =======================================
``VDD``     1.2 V                 1.08 V (slow) to 1.32 V (fast)
``IOVDD``   3.3 V                 3.0 V (slow) to 3.6 V (fast)
==========  ====================  =======================================

The specification sets no order between the two supplies. ``rst_n`` is held
low while they ramp and for at least 2 us after both are in range and
``clk_sys`` runs. On the workload bench the chip draws 85.9 mW, with a
static drop of 0.49% on the worst rail (whole sign-off run at b2d460d).

Reset
-----

``rst_n`` is asynchronous and active low. Its minimum low time is 2 us,
which holds every synchroniser of the slowest clock (a 2.5 MHz MII clock)
in reset. It resets the whole chip, configuration and counters included,
and each clock domain leaves reset through its own synchroniser. While
``rst_n`` is low the chip never drives ``spi_io``, and the host keeps
``spi_cs_n`` high.

After ``rst_n`` rises:

* The core leaves reset within 2.5 us.
* The host keeps ``spi_cs_n`` high for at least 3 us before its first
  transfer. A transfer that starts before the core has left reset is
  ignored and answered with the not-ready status (``25``).
* No PHY interface is selected, so no frame moves until the host writes
  ``phy_mode``.
* ``IRQ_STATUS[1]`` (core reset happened) is set.

A typical bring-up reads ``ID`` (``4D54``, version 1 and ``SOCKETS``),
writes the local MAC and IP addresses, the netmask, the gateway and, if
the timer tick is not to be 1 ms, ``TICK_DIV``, and then selects the
interface as described below.

The host can also reset the core engine, the MAC transmit domain or the
MAC receive domain alone, by writing 1 to bit 0, 1 or 2 of ``RESET``. The
chip times each of these soft resets itself (256 core cycles, 2.048 us).
The configuration, the counters and the interrupt registers survive them.
A soft reset starts within 10 core cycles of the rise of ``spi_cs_n`` that
ends the write, and the host then polls with the STATUS command, from at
least 200 ns after that rise, until it reads ``A5``. What each reset drops
and counts is given in *Meerkat-TOE interface*, section Resets.

Clocks
------

All five clocks are asynchronous to each other and enter by pads on the
south side.

=================  ============================  ==================================
pin                frequency                     note
=================  ============================  ==================================
``clk_sys``        125 MHz                       25 MHz in scan shift
``mii_txclk``      25 MHz or 2.5 MHz from the    MII boards only
                   PHY
``mii_rxclk``      25 MHz or 2.5 MHz from the    MII boards only
                   PHY
``rmii_refclk``    50 MHz                        RMII boards only, low phase at
                                                 least 9.8 ns
``sclk``           up to 33 MHz                  runs only while ``spi_cs_n`` is
                                                 low
=================  ============================  ==================================

Two glitch-free muxes pass the MII clocks or the RMII reference to the MAC,
and no output pulse may be narrower than 9 ns. The input pad delays the
falling edge more than the rising one, so the mux output loses part of the
reference's low phase. The mode-switch check measured a low phase of
9.29 ns at the mux output at slow from a reference of 50% duty (whole
sign-off run at b2d460d), 0.71 ns less than at the pin. The reference's
low phase at the pin must therefore stay above 9.71 ns, and we ask for at
least 9.8 ns, a duty cycle of at most 51% high.

A board usually carries one PHY. The clock pins of the interface that it
does not use may have no clock but must be held low, because a clock
gate's latch on a pin held high keeps its power-up state and can hold the
MAC clock high. Both mux
enables are low after reset, so the first selection waits only for the
clock that it selects. Switching between live clocks is supported where a
board carries both PHYs. The old interface's clock must run until the
switch has ended. A switch away from a stopped clock ends on its time-outs,
but that MAC domain then has no clock until ``rst_n``.

SPI host port
-------------

The host port is a quad SPI slave in mode 0 (SCLK idles low). Every phase
of a transfer uses all four ``spi_io`` lines, high nibble first, so a byte
takes two SCLK cycles. The host launches data after the falling edge and
the chip samples on the rising edge. The chip launches its data on the
falling edge, and the host samples it on the next rising edge.

=======  ========  ==============================================================
code     command   SCLK cycles after the command byte (2 cycles)
=======  ========  ==============================================================
``0B``   READ      address (6), 20 dummy cycles, status byte (2), 2 per data byte
``02``   WRITE     address (6), 2 per data byte
``05``   STATUS    2 dummy cycles, then the status byte, repeated until CS rises
=======  ========  ==============================================================

The address is 3 bytes, most significant first, and increments after every
data byte. The host releases ``spi_io`` by the first falling edge of the
dummy cycles, and the chip drives the lines from the falling edge after
the last dummy cycle (in cycle 29 of a READ, cycle 5 of a STATUS), which
launches the status byte, until ``spi_cs_n`` rises. The status byte is ``A5``
when the transfer is accepted and ``25`` when the core is not ready, in
which case the host retries the whole transfer.

The pin timing below holds with 10 pF on ``spi_io``. Setup, hold and output
valid follow from the port budgets of the constraints, which time
``spi_io`` and ``spi_cs_n`` against a 30.3 ns SCLK period.

=====================================================  ==========  =========================
rule                                                   value       constraint
=====================================================  ==========  =========================
SCLK frequency                                         33 MHz max  period 30.3 ns
``spi_io`` and ``spi_cs_n`` setup to SCLK rising       5 ns min    input delay max 25.3 ns
``spi_io`` and ``spi_cs_n`` hold after SCLK rising     2 ns min    input delay min 2.0 ns
``spi_io`` output valid after SCLK falling             12 ns max   output delay max 18.3 ns
``spi_io`` output held after SCLK falling              0 ns min    output delay min 0.0 ns
``spi_cs_n`` fall to first SCLK rising edge            5 ns min
last SCLK rising edge to ``spi_cs_n`` rise             2 ns min
``spi_cs_n`` high between transfers                    50 ns min
``spi_cs_n`` high after ``rst_n`` rises                3 us min
=====================================================  ==========  =========================

Note that at 33 MHz and 50% duty the chip's data is valid 3.15 ns before
the rising edge at which the host samples it. The board's flight time and
the host's setup must fit in that, or SCLK runs slower. In the whole
sign-off run at b2d460d every ``spi_io`` path met these budgets, with the
pad's delay taken from its tables extended beyond 10 pF.

``irq_n`` is a push-pull output, active low and asynchronous. It is low
while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_MASK``.

Interface selection
-------------------

``CONTROL`` selects the PHY interface in ``phy_mode`` (0 none, 1 MII,
2 RMII) and the speed in ``speed_10`` (1 for 10 Mb/s). Both lie in the
register's lowest byte, at byte address ``000007``, so one data byte
suffices. For example, RMII at 100 Mb/s is selected by the transfer
``02 00 00 07 02``, and MII at 10 Mb/s by ``02 00 00 07 11``.

A change of ``phy_mode`` starts the switch sequence:

#. The core starts no new transmit frame.
#. ``mac_tx`` sends every frame already in the transmit ring, on the old
   interface.
#. ``mac_rx`` stops, and the parser empties both receive staging buffers.
#. Both MAC domains are held in reset, the clock muxes switch, and the
   domains are released on the new clock.

``STATUS[1]`` is set from the write until the new interface runs, and
``IRQ_STATUS[2]`` is set when it clears. The host therefore either enables
``IRQ_MASK[2]`` and waits for ``irq_n``, or polls the ``STATUS`` register
(byte ``00000F``) until bit 1 reads 0. ``STATUS[2]`` then shows whether
RMII is applied. The host clears ``IRQ_STATUS[2]`` by writing 1 to it.

The transmit ring holds up to 2 KB of frames, which leave in at most
2.82 ms at 10 Mb/s and 282 us at 100 Mb/s. Every wait of the sequence ends
after 65536 core cycles (524 us) at the latest, and the wait for the ring
at 10 Mb/s after 524288 cycles (4.2 ms).

Frames in flight are handled as follows:

* A transmit frame already in the ring leaves on the old interface. Frames
  that the sockets have not yet built wait and leave on the new one.
* The receive frame that ``mac_rx`` was taking when it stopped is lost and
  counted in ``RX_SWITCH_DROPS``. So is every frame whose carrier rises
  from then until ``mac_rx`` runs on the new interface and has seen 504 ns
  of low carrier, which can be up to one frame after ``STATUS[1]`` clears.
* Frames already in the staging buffers are parsed and delivered. Any that
  the parser still holds when its wait ends are counted in
  ``RX_RESET_DROPS``.

A write to ``phy_mode`` during a switch is taken when that switch ends, and
the last value written is the interface that runs at the end.
``speed_10`` takes effect only while both MAC domains are held in reset
together: in the next switch, in a core-engine reset, or in a reset of both
MAC domains by one write of ``RESET`` (bits 1 and 2). A speed change on the
same interface therefore writes ``speed_10`` and then ``06`` to ``RESET``
(byte ``00000B``). That reset drops the transmit frames that are staged,
which the sockets send again, and counts the receive frames that it drops
in ``RX_RESET_DROPS``.

Board loads
-----------

Every output is timed with 10 pF of board load, and every input with the
edge of a ``sg13g2_buf_4`` on the board. The ``spi_io`` inputs are timed
with a 0.5 ns edge at the pin instead, that buffer's edge into the pad
alone at slow, because the 10 pF on those lines is counted as the load that
the chip drives.

The outputs use ``sg13g2_IOPadOut30mA``, whose tables reach 30 pF.
``spi_io`` uses ``sg13g2_IOPadInOut30mA``, the strongest bidirectional pad
of the kit, whose tables stop at 10 pF. No digital bidirectional pad of the
kit has tables beyond 10 pF. With the pad's own capacitance (0.37 pF
nominal, up to 0.39 pF at slow as the timer takes it) the pin carries more
than its tables hold even at the nominal board load. Sign-off reports
10.39 pF at slow on the four pins (whole run at b2d460d), and this item
stays open (design review R10). At 10 pF plus the pad's own, the tables
give the following figures, extrapolated beyond the 10 pF column
(*Load on the spi_io pins*).

==========================  ==================  ==================
figure                      slow, 10.39 pF      fast, 10.36 pF
==========================  ==================  ==================
pad delay, data to pin      4.05 to 4.50 ns     1.51 to 1.96 ns
pad delay, enable to pin    3.65 to 4.42 ns     1.31 to 1.99 ns
slew at the pin, 10 to 90%  2.51 to 2.56 ns     1.21 to 1.22 ns
==========================  ==================  ==================

A board must keep the load on each ``spi_io`` line at 10 pF or less. A
heavier SPI bus lies further outside the characterised range.

Test access
-----------

The chip has full scan in four chains, shifted at 25 MHz from the
``clk_sys`` pad through every clock tree. The test pins stand on the north
side.

==================  =====  =============================================  ================
pin                 dir    in shift                                       in operation
==================  =====  =============================================  ================
``test_mode``       in     1: ``clk_sys`` on every tree, resets from      tie low
                           ``rst_n`` alone
``scan_en``         in     1: every scan flop takes its scan input        tie low
``scan_in[3:0]``    in     head of chain 0 to 3                           tie low
``scan_out[3:0]``   out    tail of chain 0 to 3                           leave open
==================  =====  =============================================  ================

During shift the tester holds ``rst_n`` and ``spi_cs_n`` high and
``phy_rxd``, ``phy_rx_dv`` and ``phy_rx_er`` low. The other clock pins may
stay idle, because the test muxes select ``clk_sys``. The shift constraints
give the following budgets against a 40 ns ``clk_sys``:

* ``scan_in`` and ``scan_en`` change from 0 to 20 ns after a rising edge
  of ``clk_sys``.
* ``scan_out`` is valid from 20 ns after a rising edge until the next
  rising edge.
* ``scan_en`` rises at least one whole cycle before the first shift edge
  and stays high through the shift, because the falling-edge flops at the
  heads of the chains are timed to it over a whole cycle.

The falling-edge flops (the clock mux synchronisers and the SPI output
launch) stand at the head of a chain, ahead of every rising-edge flop. In
the flow build of aafff91 the chains hold 5635, 5635, 5635 and 5636 flops,
and chain 0 starts with the 36 falling-edge flops and holds six lockup
latches, which add no stage. The layout writes the order of every chain
into its stitch report.

Note that the enables of the ``spi_io`` pads are scan flops, so the pads
drive shift data during shift. The tester must not drive ``spi_io`` hard
then; the scan shift testbench loads them with pull-ups only. The
functional outputs also toggle during shift and are not strobed. The
specification defines shift only, and capture timing is not part of the
sign-off modes.

Hand-off views
--------------

``make handoff`` writes the views of the final routed database into
``build/handoff/``: the GDS, the abstract, the netlists with and without
physical cells, a SPEF and an SDF at each corner, a timing model for each
mode and corner, each mode's constraints in one file, the scan description,
the pin data sheet, the clock figures and the figures of the known risks.
The hand-off notes list each view with what it is for and how it is
checked. Only the text views that must match the release build are
committed, in ``handoff/``.

The parasitics are sign-off's extraction of the final layout, made by
OpenROAD with the kit's nominal rules and the technology LEF's cut
resistance. The slow file scales every capacitance by 1.12 and the fast one
by 0.88 through its ``*C_UNIT`` line, the spread of the kit's maximum and
minimum rule sets. The core tree's skew at slow is 0.587 ns on them, 13 ps
under its limit (hand-off notes, known risks).

Each corner's models are written from these parasitics and the mode
constraints without the board's driving cell, so an input arc holds only
the chip's own delay. Note the following limits of the models:

* Path exceptions with ``-to`` or ``-through`` are left out, so a model can
  be tighter than sign-off where such an exception applies.
* Every supply is given the core voltage of the corner, though the pads in
  them are timed with the I/O ring at 3.0 V, 3.3 V and 3.6 V.
