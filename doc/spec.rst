Meerkat-TOE specification
=========================

Meerkat-TOE is a stand-alone 10/100 Ethernet controller. Its TCP/IP socket
engine runs ARP, ICMP echo and TCP in hardware, so the host microcontroller
only writes socket parameters and payload and reads received data over quad
SPI. The chip is one flat sign-off level on IHP SG13G2, pad ring included,
with a 125 MHz core, twelve SRAMs and about 100,000 standard cells.

What the host and the PHY see is specified in *Meerkat-TOE interface*. The
rules between the core's units are in *Unit interfaces*, and the TCP rules
checked by model in *Protocol models*.

Levels and names
----------------

================================  =========================================
item                              name
================================  =========================================
sign-off level, chip top          ``meerkat_toe`` (pads, clock cells, core)
core                              ``toe_core``
sizing parameter                  ``SOCKETS``, 16 planned, 8 to 24 allowed
modes                             ``mii`` (main), ``rmii``, ``scan_shift``
corners                           ``slow_1p08V_125C`` (max RC),
                                  ``typ_1p20V_25C``,
                                  ``fast_1p32V_m40C`` (min RC)
================================  =========================================

We build one flat level. The three risky paths of the requirements (the
4-tuple match into the socket-buffer address, the grant into eight macros, pin
timing through the clock muxes) all cross unit boundaries, and 100,000 cells
fit one sign-off run on this kit. There is no hardened partition, so no flat
timing across levels is needed.

Data flow
---------

A received frame passes ``mac_rx`` into one of two receive staging RAMs. The
parser reads it on ``clk_sys``, checks the IPv4 and TCP checksums on the fly,
matches the 4-tuple against every socket at once, and writes accepted payload
into the socket's receive region of the socket buffer. It then posts one event
to the socket array, which updates sequence numbers, pointers and timers.

A socket that has something to send shows a transmit descriptor. The builder
picks one round robin with the responders, reads the parameter RAM and the
payload, and writes a whole frame into the transmit staging ring, which
``mac_tx`` empties on its own clock.

The host reads and writes registers, socket parameters and the socket buffer
through the SPI port. It moves the receive read pointer after taking data, and
the transmit write pointer after adding data.

Clocks
------

All clocks enter by pads and are mutually asynchronous. SDC clock names equal
the port names.

===============  ====================  ================================
port             frequency             drives
===============  ====================  ================================
``clk_sys``      125 MHz               core; 25 MHz in ``scan_shift``,
                                       then into every tree
``mii_txclk``    25 MHz or 2.5 MHz     MAC transmit in MII
``mii_rxclk``    25 MHz or 2.5 MHz     MAC receive in MII
``rmii_refclk``  50 MHz                MAC transmit and receive in RMII
``sclk``         up to 33 MHz          SPI slave
===============  ====================  ================================

Two glitch-free muxes make ``mac_tx_clk`` and ``mac_rx_clk``. Each is two
latch clock gates (``sg13g2_lgcp_1``) and an OR. A gate's enable is
synchronised on the falling edge of its own clock and rises only after the
other gate's enable has been seen low, so every output pulse is a whole phase
of one source. Both enables are low after reset, so the first selection waits
only on the selected clock, and an RMII board whose MII clock pins are held low
starts cleanly. The host selects the interface in ``phy_mode``.

In ``scan_shift`` a test mux at each of the four other clock pads selects the
``clk_sys`` pad, and ``test_mode`` holds one gate of each glitch-free mux open
and the other shut. Every flop, the mux synchronisers included, is then clocked
from the ``clk_sys`` pad along one path. The socket clock gates take
``scan_en`` on their test enable.

The ``mii`` and ``rmii`` constraints define all five clocks and fix the mux
selects by case analysis, so the MAC trees carry the selected pad clock and no
generated clock is needed. ``scan_shift`` defines ``clk_sys`` alone at 40 ns.
Crossings are bounded by one core period with ``set_max_delay
-ignore_clock_latency`` and have no hold check.

Modes
-----

==============  ==========================================================
mode            use
==============  ==========================================================
``mii``         MII PHY, 100 or 10 Mb/s (10 Mb/s is the same mode at
                2.5 MHz)
``rmii``        RMII PHY on a 50 MHz reference, 100 or 10 Mb/s
``scan_shift``  full scan, shift at 25 MHz from the ``clk_sys`` pad
==============  ==========================================================

Units
-----

================== ============== ==============================================
unit               clock          function
================== ============== ==============================================
``mac_rx``         ``mac_rx_clk`` nibbles or dibits, preamble and SFD, FCS
                                  check, write into a staging RAM, frame status
``mac_tx``         ``mac_tx_clk`` staging ring to the PHY, preamble, pad, FCS,
                                  96-bit gap
``rx_parser``      ``clk_sys``    Ethernet, ARP, IPv4, ICMP, TCP with checksums;
                                  4-tuple match; accept decision; dispatch
``socket_array``   ``clk_sys``    ``SOCKETS`` socket states, each a clock-gated
                                  bank of flops, updated by one shared engine
                                  from one event bus
``timer_scan``     ``clk_sys``    timebase; one socket a cycle; retransmit,
                                  probe, keepalive and TIME_WAIT deadlines
``sbuf_arbiter``   ``clk_sys``    round robin over ``SOCKETS`` + 4 channels,
                                  one access a cycle
``sbuf``           ``clk_sys``    eight 512x64 SRAMs with an access slice each
``tx_builder``     ``clk_sys``    headers and checksums, payload copy, into the
                                  transmit ring
``arp_unit``       ``clk_sys``    16-entry cache in flops, replies, requests
``icmp_responder`` ``clk_sys``    echo replies
``rst_responder``  ``clk_sys``    RST for unmatched segments
``host_port``      ``sclk`` and   quad SPI slave, crossing, chip and socket
                   ``clk_sys``    registers, counters, interrupt
``mode_ctrl``      ``clk_sys``    resets and the interface switch sequence
================== ============== ==============================================

Only one socket changes in a cycle, so the socket array has one update engine.
When an event is granted, its socket's state is read into a register, the
engine computes the new state and the socket's bank loads it on its own gated
clock. A second gated bank per socket holds its transmit descriptor, which is
rebuilt over three stages after each update. A socket's views change two
cycles after its event is accepted, and a source that posts to a socket waits
while that socket is being updated. Per-socket update logic was tried first
and came to 78,000 cells at 16 sockets; the shared engine keeps the array near
1,100 cells a socket.

The select of the state read fans out to every bank, and the banks lie spread
over the core, so the select must settle early in the cycle. Only the first
source in priority that offers an event can be taken, and the sources behind it
wait with it. The select is formed from the sources' valid flags and sockets
alone. The holds (the socket among the four updates in flight on the bus and in
the descriptor stages, or a segment whose checks have not read its socket yet)
only decide whether the event is taken in that cycle. A registered select would
cost a cycle on every event that is taken as soon as it is offered, so a host
write such as the clearing of an interrupt flag would take effect a cycle later.

The match produces two vectors: exact 4-tuple matches and listening sockets on
the local port. An exact match wins. Otherwise a SYN goes to the
lowest-numbered listener, and any other segment draws a RST unless it carries
RST itself.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - clocks
   * - ``u_sbuf/bank0..7``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - ``clk_sys``
   * - ``u_rxstage0``, ``u_rxstage1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - A ``mac_rx_clk``, B ``clk_sys``
   * - ``u_txstage``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - A ``clk_sys``, B ``mac_tx_clk``
   * - ``u_params``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - ``clk_sys``

The macros take 1.703 mm2: eight of 0.150 mm2, three of 0.151 mm2 and one of
0.050 mm2. The requirements' figures of 0.12 and 0.03 mm2 for the smaller two
are below the kit's LEF. BIST pins are tied off, and ``A_DLY`` and ``B_DLY``
are tied to 1.

At the slow corner a read takes 6.4 to 6.7 ns from clock to ``DOUT``, so
``DOUT`` goes straight into a flop beside the macro. Input hold is 0.85 to
1.05 ns (up to 1.38 ns on the address at a slow clock edge). Each macro shares
its clock leaf with its slice flops, which launch on the rising edge, and each
driven net gets one delay cell. With byte masks driven per byte that is about
900 delay cells, about 0.8% of cell area against the 2% budget. Falling-edge
slices are avoided because the input pad delays the falling clock edge by about
0.6 ns at slow, which would break the 3.5 ns insertion cap and the skew limit.

Budgets
-------

Line rate
  A minimum frame takes 84 byte times on the wire (64 bytes, preamble and
  gap), 6.72 us at 100 Mb/s, which is 840 core cycles. Receiving one and
  sending one each needs well under 100 core cycles, and the socket buffer is
  busy on under 5% of its cycles.

Match to address
  The 4-tuple is complete several words before the last TCP header word. The
  match takes three stages: compare every socket and register the vectors,
  encode and select the socket's region and pointers, form the word address
  and raise the request.

Staging to socket buffer
  From the last header word read out of staging to the first payload word
  written into the socket buffer takes at most 8 core cycles without
  contention, so that two staging buffers absorb back-to-back minimum frames.
  The realignment from 32-bit staging words to 64-bit buffer words counts in
  that budget. The parser asserts it.

Grant to macros
  The arbiter registers the granted request at its output. It travels to the
  two macro bands through at most one repeater stage, and each slice registers
  it. Read data returns through the ``DOUT`` flop, a repeater stage if needed
  and an eight-way select. One grant issues every cycle.

Host reads
  The dummy cycles after a read address cover the worst arbitration wait
  (``SOCKETS`` + 4 cycles at 24 sockets), the access pipeline and both
  crossings. A prefetch FIFO keeps quad SPI at 33 MHz fed.

Resets and mode change
----------------------

``rst_n`` is asynchronous and resets the ``clk_sys``, ``mac_tx_clk`` and
``mac_rx_clk`` logic, each through its own synchroniser. The host can also
reset the core engine, the MAC transmit domain or the MAC receive domain alone.
A core-engine reset also resets both MAC domains and both halves of every
crossing. The SPI shift logic has no clock-driven reset synchroniser, because
SCLK runs only during a transfer. *Meerkat-TOE interface* gives each reset's
effect and minimum length.

To switch the interface the core starts no new transmit frame, lets
``mac_tx`` send every frame already in the transmit ring, stops ``mac_rx`` (a frame cut there is counted in ``rx_switch_drops``), lets
the parser empty both staging buffers, holds both MAC domains and their
crossing halves in reset, changes the mux selects, waits for the new clocks,
and releases the resets.

The MAC resets assert one core cycle before the old select drops, and the old
clock runs on for about three of its cycles until its gate closes. A flop
whose input the reset changes can meet one of these edges inside its setup
window. The same reset reaches that flop within a few nanoseconds and holds it
until the release, which the reset synchroniser times to the new clock, so the
value it sampled is never used. The mode-switch simulation therefore accepts
a timing-check violation at a MAC flop whose clock edge falls between the
fall of its domain's reset at the synchroniser's input and the release at the
synchroniser's output, and at the synchroniser's second stage until its input
rises.

The core-side halves of the transmit and receive crossings have resets of
their own, which assert at a core clock edge. Clearing a synchroniser there
changes the logic behind it within that core cycle: the transmit ring's read
pointer decodes the synchronised Gray count through a chain of XOR gates, and
at slow the decode settles close to the next core edge. The static timer does
not time a path through a flop's reset-to-output arc, so this path is timed
only in the mode-switch simulation. The reset reaches the read-pointer flops
through the same tree about 2 ns after its flop's edge, before the decode
changes, and holds them until the release, so the value sampled at that edge
is never used. The simulation therefore accepts a timing-check violation at a
flop of these resets only while that flop's own reset pin is low at the
clock edge, as the simulation sees the pin; the check's script finds the
flops in the netlist through the reset's buffer tree.

The same assertion changes the transmit builder's ring-room count ``used``
(the write pointer less the decoded read pointer, both cleared by the
transmit crossing's core-side reset) within that core cycle, and ``used`` is
not held by that reset. Its value at the first core edge after the reset
reaches the pointers can therefore be wrong or late. It is never used:
``used`` is read only by ``room_ok`` a cycle later, and ``room_ok`` only in
the frame sequence's ``S_ROOM`` state. At that same first edge the reset,
through ``abort`` (a timed path), takes the sequence from any state in which
a frame is in work to ``S_DRAIN``, and ``start``, which the reset also gates,
is the only way back to ``S_ROOM``. The reset lasts many core cycles (256
for a soft reset; a switch holds it through the select gap and the wait for
the new clocks), and ``used`` is computed again from the cleared pointers at
every edge in between. The simulation
therefore accepts a timing-check violation at a ``used`` flop only at the
first core edge (within one ``clk_sys`` period) after a ring pointer's reset
pin falls, as the simulation sees the pin; one at any other edge fails it.
``tx_idle`` reads the same pointers and is not held either; the simulation
has not shown a violation there, and none is accepted.

The SPI output flops (``spi_io_out`` and ``spi_io_oe``) launch on the falling
SCLK edge and are reset while CS is high. A host can raise CS at the last
falling edge of a transfer, and that CS rise also resets the frame counter
whose decode is the flops' input, so both the input change and the reset meet
the same edge. The reset holds the flops from a few nanoseconds after the CS
rise until the next CS fall, with the output enables low, so the pads are off
and whatever the flops sampled at that edge is cleared before the next
transfer. The simulation therefore accepts a timing-check violation at these
flops whose clock edge falls between a CS rise at the pin and the next CS
fall, and one outside such a window fails it.

No mux output pulse may be narrower than 9 ns. The input pad's falling edge is
about 0.55 ns slower than its rising edge at slow, which leaves a 50 MHz
reference at 50% duty with a low phase of about 9.3 to 9.45 ns, so nothing else
between the pad and the mux output may add asymmetry. The SDC sets a 9 ns
minimum pulse width on each mux output.

Pins
----

======== ===============================================================
side     ports
======== ===============================================================
west     ``phy_txd[3:0]``, ``phy_tx_en``, ``phy_rxd[3:0]``, ``phy_rx_dv``
         (CRS_DV in RMII), ``phy_rx_er``
east     ``spi_cs_n``, ``spi_io[3:0]`` (bidirectional), ``irq_n``
south    ``mii_txclk``, ``mii_rxclk``, ``rmii_refclk`` at the west end;
         ``clk_sys``, ``rst_n`` at the centre; ``sclk`` at the east end
north    ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
======== ===============================================================

RMII uses the low bits of the shared pins, and unused outputs are driven low.
The design is full duplex, so CRS and COL are not used. Each side also carries
two core supply pairs and one I/O supply pair: 33 signal and 24 supply pads,
57 in all.

Outputs use ``sg13g2_IOPadOut30mA``. ``spi_io`` uses
``sg13g2_IOPadInOut30mA``, whose tables stop at 10 pF. With its own 0.37 pF the
pin sees 10.37 pF, so the electrical check may fail on these four pins, and no
kit pad avoids that.

.. list-table::
   :header-rows: 1

   * - interface
     - mode
     - clock
     - input min, max (ns)
     - output min, max (ns)
   * - ``phy_*``
     - ``mii``
     - ``mii_rxclk``, ``mii_txclk``
     - 10.0, 30.0
     - -2.0, 28.0
   * - ``phy_*``
     - ``rmii``
     - ``rmii_refclk``
     - 2.0, 16.0
     - -2.0, 8.0
   * - ``spi_*``
     - ``mii``, ``rmii``
     - ``sclk``, outputs from the falling edge
     - 2.0, 25.3
     - 0.0, 18.3
   * - ``scan_*``
     - ``scan_shift``
     - ``clk_sys`` at 40 ns
     - 0.0, 20.0
     - 0.0, 20.0

These follow from the previous part's data sheet with 10 pF loads. An MII
input is valid from 10 ns before to 10 ns after the clock, so its delay lies
between 10 ns and 40 - 10 = 30 ns. An output valid 2 to 12 ns after the clock
gives -2 and 40 - 12 = 28 ns. RMII inputs with 4 ns setup and 2 ns hold give
2 and 20 - 4 = 16 ns, outputs -2 and 20 - 12 = 8 ns. SPI inputs with 5 ns setup
and 2 ns hold give 2 and 30.3 - 5 = 25.3 ns, outputs valid 12 ns after the
falling edge give 30.3 - 12 = 18.3 ns.

A 30 mA pad takes about 4.1 ns into 10 pF at slow, so transmit clock-to-out is
about 9 ns with a 3.5 ns tree, against 12 ns. The 2 ns RMII and SPI input hold
does not close against a 3.5 ns tree at slow, so the MAC and SPI trees stay
short (about 2 ns) and those few inputs get delay cells.

Floorplan
---------

The core is square and sized from the measured cell area to 64% utilisation
(cells and macros over the core). With the macros at 1.703 mm2 and about
1.7 mm2 of placed cells, the core is about 5.3 mm2, 2.3 mm a side, well inside
the 7 mm2 cap. The pad ring of 80 x 180 um cells and the corner cells make the
die about 2.75 mm a side, which leaves about 29 pad slots a side for 14 or 15
pads.

The die may not exceed 9,985,600 um2, 3160 um a side. Where the sizing
would need a larger die, the core takes the largest side that fits, and
its utilisation at sizing rises above 64% by that much.

.. code-block:: text

               north: test pads
      +---------------------------------------------+
      |  logic   [SB0 v][SB1 v]  channel N  logic   |
      |          [SB2 ^][SB3 ^]                     |
      | [RX0 v]     [ PARAMS v ]        host_regs   |
    W | mac_rx      parser  socket_array   host_spi | E
      | [RX1 ^]        arbiter  timer_scan          |
      | [TX  v]     builder  responders             |
      | mac_tx   [SB4 v][SB5 v]  channel S          |
      |  muxes   [SB6 ^][SB7 ^]            sclk in  |
      +---------------------------------------------+
        mii/rmii clocks   clk_sys  rst_n     sclk

* The socket buffer stands in two bands, north and south, each two rows of two
  macros whose pins face each other across an access channel of about 120 um
  that holds the slices. The bands are centred, so the arbiter at the core
  centre is about equally far from all eight.
* The staging RAMs form a column at the west, near the PHY pads and the MAC
  clock pads. RX0 and RX1 face each other across the ``mac_rx`` channel; TX
  stands back to back with RX1 and faces ``mac_tx`` below it.
* The parameter RAM stands back to back with the north band's lower row, pins
  facing the socket array.
* Every macro is in R0 or MX, because the SRAMs' pins are all on the bottom
  edge on Metal2.
* The MAC clock pads, test muxes and glitch-free muxes sit at the south-west,
  so the MAC trees stay short. ``clk_sys`` enters at the south centre and runs a
  trunk to the core centre. ``sclk`` enters at the south-east beside the SPI
  logic.

Power
-----

Metal1 rails, Metal5 straps (also across the SRAMs' Metal4 supply pins),
TopMetal1 and TopMetal2 straps and a core ring, fed only from the supply pads.
Static IR drop is at most 3% per rail. Wide TopMetal2 lines keep 5 um apart
where they run side by side for over 50 um, rings included. The chip is filled
to the density rules.

Clock trees
-----------

Insertion delay is at most 3.5 ns from the pad to every sink, mux included;
skew is at most 0.6 ns on ``clk_sys`` and 0.5 ns on the other clocks. We aim
at about 3 ns for ``clk_sys`` (an H-tree below the trunk, socket clock gates at
its second level) and about 2 ns for the MAC and SPI trees. Each sink is
measured on its active edge, so falling-edge sinks carry the pad's 0.6 ns.
Hold buffers take at most 2% of cell area.

In ``scan_shift`` every sink is on ``clk_sys``, so the 0.6 ns limit spans the
chip. The branch from the ``clk_sys`` pad to the four test muxes carries about
0.7 to 1 ns of balanced delay that exists only in test mode, so the MAC and SPI
trees land on the core tree's latency. The mux synchronisers get a delayed leaf
for the same reason; their functional latency does not matter, since every path
into them is a crossing.

Scan
----

Full scan in four chains, each within one clock tree or joined by a lockup
latch, ordered by placement, never ending on a synchroniser's first stage.
Falling-edge flops (mux synchronisers, SPI output launch) stand at the head of
a chain ahead of every rising-edge flop. A chain with a falling-edge head
takes its ``scan_in`` through a rising-edge retime flop by the pad, which
holds no design state. With the head it forms one shift stage, so the
chain's length counts the head alone, and the ``scan_in`` budget meets a
rising edge. Shift runs at 25 MHz from the ``clk_sys`` pad through every
tree.

Targets
-------

========================================  =================================
target                                    value
========================================  =================================
setup uncertainty                         0.25 ns core, 0.6 ns RMII, 1.0 ns
                                          MII, 0.9 ns SPI
hold uncertainty                          50 ps
on-chip variation                         5% early and late
insertion delay                           at most 3.5 ns, pad to every sink
skew                                      0.6 ns ``clk_sys``, 0.5 ns others
hold buffers                              at most 2% of cell area
static IR drop                            at most 3% per rail
core utilisation                          64%, core at most 7 mm2
mux output pulse                          at least 9 ns
throughput                                one minimum frame received and
                                          one sent every 840 core cycles
========================================  =================================

Targets hold in every mode, setup and hold at slow with OCV, and hold also at
fast.
