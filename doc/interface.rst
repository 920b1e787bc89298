Meerkat-TOE interface
=====================

The host sees Meerkat-TOE as a quad SPI slave with a 24-bit byte address
space. Chip registers, one register block per socket (with that socket's
parameter words) and the 32 KB socket buffer all lie in that space. The host
configures the chip, opens and closes sockets by command, writes payload into a
socket's transmit region and reads received payload from its receive region.
The chip runs ARP, ICMP echo and TCP by itself, and raises ``irq_n`` for
events that the host has enabled.

Every multi-byte value is in network order: the byte at the lowest address is
the most significant. A 32-bit register at byte address ``A`` holds bits
``[31:24]`` at ``A`` and ``[7:0]`` at ``A + 3``.

Pins
----

========================  =====  ================================================
pin                       dir    function
========================  =====  ================================================
``clk_sys``               in     core clock, 125 MHz
``rst_n``                 in     reset, active low, asynchronous
``sclk``                  in     SPI clock, up to 33 MHz, idle low (mode 0)
``spi_cs_n``              in     SPI chip select, active low
``spi_io[3:0]``           inout  SPI data, all four lines in every phase
``irq_n``                 out    interrupt, active low, level, asynchronous to
                                 the host
``mii_txclk``             in     MII transmit clock, 25 MHz or 2.5 MHz
``mii_rxclk``             in     MII receive clock, 25 MHz or 2.5 MHz
``rmii_refclk``           in     RMII reference, 50 MHz
``phy_txd[3:0]``          out    MII TXD; RMII TXD on ``[1:0]``, ``[3:2]`` low
``phy_tx_en``             out    TX_EN
``phy_rxd[3:0]``          in     MII RXD; RMII RXD on ``[1:0]``
``phy_rx_dv``             in     MII RX_DV; RMII CRS_DV
``phy_rx_er``             in     RX_ER
``test_mode``             in     tie low in operation
``scan_en``               in     tie low in operation
``scan_in[3:0]``          in     tie low in operation
``scan_out[3:0]``         out    scan chain outputs
========================  =====  ================================================

Pin timing holds with 10 pF on every output.

============  ==========================  ===========================================
interface     reference                   timing
============  ==========================  ===========================================
MII           ``mii_rxclk`` rising        inputs valid from 10 ns before to 10 ns
                                          after the edge
MII           ``mii_txclk`` rising        outputs valid 2 to 12 ns after the edge
RMII          ``rmii_refclk`` rising      inputs 4 ns setup, 2 ns hold; outputs valid
                                          2 to 12 ns after the edge
SPI           ``sclk`` rising             ``spi_cs_n`` and ``spi_io`` inputs 5 ns
                                          setup, 2 ns hold
SPI           ``sclk`` falling            ``spi_io`` outputs valid within 12 ns
============  ==========================  ===========================================

``rst_n`` and ``irq_n`` are asynchronous. The chip never drives ``spi_io``
while ``spi_cs_n`` is high or ``rst_n`` is low, and it releases the lines as
soon as ``spi_cs_n`` rises. The host keeps CS high while ``rst_n`` is low.

SPI transfers
-------------

A transfer runs from the fall of ``spi_cs_n`` to its rise. Every phase uses
all four lines, high nibble first, so a byte takes two SCLK cycles. Cycle
``k`` of a transfer ends with the ``k``-th rising edge of SCLK after CS falls. The host
changes ``spi_io`` after the falling edge and the chip samples on the rising
edge. The chip launches its nibbles on the falling edge, and the host samples
them on the next rising edge.

A transfer starts with a command byte. A read and a write follow it with a
3-byte byte address, most significant byte first. The address increments after
every data byte and wraps from ``0xFFFFFF`` to 0.

=======  ========  ===============================================================
code     name      phases after the command byte
=======  ========  ===============================================================
``0B``   READ      address (6 cycles), 20 dummy cycles, status byte, data bytes
``02``   WRITE     address (6 cycles), data bytes
``05``   STATUS    2 dummy cycles, status byte repeated until CS rises
other    ignored   nothing is driven and nothing is written until CS rises
=======  ========  ===============================================================

The host drives the lines during the command, the address and the write data,
and must release them by the first falling edge of the dummy cycles. The chip
drives them from the falling edge after the last dummy cycle (in cycle 29 of a
READ, cycle 5 of a STATUS), which launches the status byte, until CS rises.

Status byte
~~~~~~~~~~~

===========  ======================================================================
value        meaning
===========  ======================================================================
``A5``       ready: the chip accepted the transfer, and for a read the data follows
``25``       not ready: the core is in reset, the transfer overlapped a core reset,
             or the first read data was not there in time
===========  ======================================================================

Bit 7 is the ready bit, and the other seven bits are a fixed pattern, so that a
floating bus (``00`` or ``FF``) never reads as a status. After a not-ready
status, every further byte of the transfer repeats ``25`` and the read has no
effect. The host retries it.

The STATUS command shows whether the chip will accept transfers. Its status is
made by logic that the core reset does not hold, so it reads ``25`` while the
core is in reset.

Reads
~~~~~

A READ returns the bytes from the start address upwards for as long as CS stays
low. Reads have no side effects anywhere in the address space, so the chip
fetches ahead. It reads 8-byte aligned lines into a FIFO of four lines, so the
first line holds the start address, and it keeps the FIFO full while CS is low.
While SCLK runs at 33 MHz, a byte is therefore read from the buffer at most
four lines (about 2 us) before it is shifted out.

Every transfer carries a transaction tag that changes on its second SCLK
edge. Every line fetched for a read carries the tag of its transfer.
The chip stops fetching when the tag changes and discards every line and every
returning access that carries an older tag, so a read cut short by CS never
feeds the next one.

The 20 dummy cycles come from the worst path from the last address edge to the
decision about the status byte, at 33 MHz and with 24 sockets, the largest
configuration:

==========================================================  ===========  ==========
step                                                        core cycles  ns
==========================================================  ===========  ==========
request toggle through the synchroniser and edge detection  4            32
decode of the start line and request to the socket buffer   2            16
arbitration, one round of ``SOCKETS`` + 4 channels          28           224
access pipeline from grant to read data                     7            56
FIFO write and Gray write pointer                           2            16
write pointer through two SCLK flops into the decision      4 SCLK       121
total                                                                    465
==========================================================  ===========  ==========

465 ns is 15.4 SCLK cycles at 33 MHz. The chip decides the status on the
rising edge that ends the last dummy cycle, 20 cycles (606 ns) after the last
address edge. That leaves 141 ns (30%) of margin, enough for a second repeater
stage in the access pipeline (16 ns). A slower SCLK only adds margin. The chip
and socket registers and the parameter words are faster than the socket
buffer.

After the first line, the chip fetches a line in at most 44 core cycles
(352 ns), while the host takes 16 SCLK cycles (485 ns) to read one, so with
four lines in the FIFO a read at 33 MHz never runs dry.

Writes
~~~~~~

A WRITE stores the bytes from the start address upwards for as long as CS stays
low. Each byte crosses to the core on the SCLK edge that completes it, into a
hand-off register with its byte-enable bit. The core merges the bytes of one
aligned 8-byte line and writes the line when its last byte arrives, when the
next line starts or when it sees CS high. A write that ends just before CS
rises, after 2 ns of hold, is therefore kept whole, and so is a line written
in part. The hand-off registers are reset by the core reset alone, never by
CS. The core takes each byte within 32 ns of its edge, well before the next
byte arrives 60 ns later at 33 MHz.

The core performs the lines of a transfer in address order and performs all
of them before it starts a later transfer's accesses. Within a line, a
lower-addressed register is written first.

Timing between transfers
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  ==========
rule                                                       value
=========================================================  ==========
SCLK frequency                                             33 MHz max
CS fall to first SCLK rising edge                          5 ns min
last SCLK rising edge to CS rise                           2 ns min
CS high between transfers                                  50 ns min
CS high after ``rst_n`` rises, before the first transfer   3 us min
=========================================================  ==========

Resets
------

``rst_n`` resets the whole chip. The host can also reset the core engine, the
MAC transmit domain or the MAC receive domain alone by writing the ``RESET``
register. The chip times every soft reset itself, so the host only starts it.

==================  ============================================================  ===========
reset               what it resets                                                length
==================  ============================================================  ===========
``rst_n``           everything, configuration and counters included               2 us min
core engine         every ``clk_sys`` unit, both MAC domains and both halves of   256 cycles
                    every crossing, the SPI hand-off registers; not the chip
                    configuration, the counters or the interrupt registers
MAC transmit        ``mac_tx`` and the core side of the transmit crossing; the    256 cycles
                    builder's current frame and every staged frame are dropped
MAC receive         ``mac_rx`` and the core side of the receive crossing; the     256 cycles
                    frame being received, the parser's current frame and both
                    staged frames are dropped
==================  ============================================================  ===========

A switch of the interface in progress goes on through a core-engine reset and
completes on the interface written.

Cycles are core cycles (256 cycles are 2.048 us). A core-engine reset puts
the core-side halves of the crossings into reset first and the rest of the core
8 cycles later, and all leave reset together, 256 cycles after the first. The
parser and the builder thereby count what the reset drops before they are reset
themselves. A length covers the slowest
clock, a 2.5 MHz MII clock (400 ns), through every synchroniser: a reset
synchroniser releases two edges of its own clock after its request drops, and a
crossing's two-flop synchroniser needs two edges on its side to flush. Five
periods of that clock (2 us) hold every such stage in reset with room to spare,
also when the reset request itself crosses a synchroniser first. The minimum
``rst_n`` length is the same 2 us.

The chip configuration (local MAC and IP addresses, netmask, gateway, tick
divider, ``phy_mode``, speed), the counters and the interrupt status and mask
registers are reset by ``rst_n`` alone, so they survive a soft reset.

A core-engine reset closes every socket at once without sending anything. A
transmit frame that it or a MAC transmit reset cuts is lost without a count,
and the socket concerned (if still open) retransmits it.

A core-engine reset and a MAC receive reset count the received frames that they
drop in ``RX_RESET_DROPS``, one count a frame:

* every frame that the parser holds when the reset starts, staged or in work,
  except one whose socket event has already been offered, because that event
  completes
* the frame whose carrier (``phy_rx_dv``) is up at the pins when the reset
  starts
* every frame whose carrier rises at the pins while ``mac_rx`` is held.

``mac_rx`` is held from the start of the reset until it runs again after the
reset and the carrier has been low for 504 ns. A frame that starts later is
received whole. Note that while the line stays busy the hold lasts past the end
of the reset by up to one frame. A carrier rise counts as a frame start only
after 504 ns of low carrier, so the CRS_DV toggle at the end of an RMII frame is
not taken for a new frame. This applies while ``mac_rx`` is held. Otherwise
``mac_rx`` takes every frame, whatever the gap before it. With no interface
applied nothing is counted.

Two cases are not counted exactly. A frame whose carrier falls in the last few
MAC clock cycles before the reset starts (about 2 us at 10 Mb/s MII and 224 ns
at 100 Mb/s MII) may be lost before ``mac_rx`` hands it over, and is then not
counted. A frame already dropped for lack of a staging buffer whose carrier is
still up when the reset starts is counted again in ``RX_RESET_DROPS``.

SPI port and resets
~~~~~~~~~~~~~~~~~~~

The SPI shift logic (bit counter, command and address decode) is reset
asynchronously while ``spi_cs_n`` is high or the core is in reset, and is
released by the fall of CS, which is timed to SCLK like any input. There is no
reset synchroniser on SCLK, because SCLK runs only during a transfer.

A core reset sets a not-ready flag that only CS high after the end of that
reset clears. While the flag is set, the whole transfer is ignored: nothing is
written, and a READ or STATUS returns the not-ready status. The flag and the
status logic are not held by the core reset, so a transfer that overlaps the
reset still gets a clean answer. The flag is kept on the core clock and reset
by ``rst_n`` alone. It clears at a core clock edge after the end of the reset
at which CS is high both at the pin and through the core's synchroniser, so
it never clears while CS is low, and the shift logic that it holds is
released only by a fall of CS. With CS high it clears at the first core
clock edge after the core leaves reset (8 ns later), or at most four core
cycles after CS rises, inside the 50 ns minimum CS-high time. A fall of CS
within the setup time of the clearing edge may meet the clear, and the
transfer is then taken or ignored whole.

=============================================  ====================================
case                                           result
=============================================  ====================================
CS falls while the core is in reset            whole transfer ignored, not ready
core reset starts during a transfer            rest of the transfer ignored, bytes
                                               already handed over may be lost
core reset ends while CS is low                transfer ignored until CS rises
first transfer after the 3 us CS-high time     accepted
CS falls before the first core clock edge      whole transfer ignored, not ready
after the core leaves reset (8 ns)
first transfer whose CS falls after that       accepted
edge
access in the first cycle after a MAC reset    accepted, a MAC reset does not touch
                                               the SPI port
=============================================  ====================================

A soft reset starts within 10 core cycles of the rise of CS that ends the
writing transfer, and a core-engine reset holds the whole core within 18 core
cycles (144 ns). A host that wants to know when the core is back polls with
STATUS until it reads ``A5``, starting at least 200 ns after that CS rise.
The ``CORE_RESET`` interrupt bit records that a core reset happened, so a
host can tell that writes of an interrupted transfer may be lost.

After ``rst_n`` rises, the core leaves reset within 2.5 us. A transfer that
starts earlier is ignored and answered with the not-ready status.

Address map
-----------

=========================  ==========  ==========================================
byte address               size        contents
=========================  ==========  ==========================================
``000000`` to ``0000FF``   256 B       chip registers
``001000`` + ``100`` * s   256 B each  socket ``s`` registers, ``s < SOCKETS``
``100000`` to ``107FFF``   32 KB       socket buffer
anything else                          reads 0, writes ignored
=========================  ==========  ==========================================

Reads of a register offset that is not defined, of a socket block with
``s >= SOCKETS``, or of any other unmapped byte return ``00``. Writes to them,
and to read-only registers, are ignored.

Bits outside a register's named fields read 0 and ignore writes, except in
socket words ``30`` to ``33``.

Chip registers
--------------

Offsets are byte addresses. ``R/W1C`` bits clear when written with 1.

======  ==============  ======  ==========  =====================================
offset  name            access  reset       fields
======  ==============  ======  ==========  =====================================
``00``  ``ID``          R       see below   ``[31:16]`` ``4D54``, ``[15:8]``
                                            version 1, ``[7:0]`` ``SOCKETS``
``04``  ``CONTROL``     R/W     0           ``[1:0]`` ``phy_mode`` (0 none,
                                            1 MII, 2 RMII, 3 reserved), ``[4]``
                                            ``speed_10`` (1 for 10 Mb/s)
``08``  ``RESET``       W       0           write 1 to start: ``[0]`` core
                                            engine, ``[1]`` MAC transmit,
                                            ``[2]`` MAC receive; reads 0
``0C``  ``STATUS``      R       \-          ``[0]`` core ready, ``[1]`` mode
                                            switch busy, ``[2]`` applied
                                            interface is RMII
``10``  ``MAC_HI``      R/W     0           local MAC ``[47:16]``
``14``  ``MAC_LO``      R/W     0           ``[31:16]`` local MAC ``[15:0]``
``18``  ``IP``          R/W     0           local IPv4 address
``1C``  ``NETMASK``     R/W     0           subnet mask
``20``  ``GATEWAY``     R/W     0           default gateway
``24``  ``TICK_DIV``    R/W     125000      ``[23:0]`` core cycles per timer tick
``28``  ``IRQ_STATUS``  R/W1C   ``2``       ``[0]`` a socket interrupt is
                                            pending (read only), ``[1]`` core
                                            reset happened, ``[2]`` mode
                                            switch finished
``2C``  ``IRQ_MASK``    R/W     0           1 enables the bit of ``IRQ_STATUS``
``30``  ``SOCK_IRQ``    R       0           bit ``s``: socket ``s`` has an
                                            enabled interrupt flag set
``40``  counters        R/W     0           see below
======  ==============  ======  ==========  =====================================

Writes take byte enables, so a write of some bytes of a chip register changes
only those bytes. A 6-byte write at ``10`` sets the local MAC address in wire
order.

``phy_mode`` selects the PHY interface. A change starts the switch sequence:
the core starts no new transmit frame, lets ``mac_tx`` send every frame that
is already in the transmit ring, stops ``mac_rx`` (a frame cut there is
counted in ``RX_SWITCH_DROPS``), lets the parser empty both staging buffers,
holds both MAC domains in reset, switches the clock muxes, and releases them.
Frames therefore still leave on the old interface after the write, for as
long as the ring takes to empty (up to 2 KB of frames). ``STATUS[1]`` is set
from the write until the new interface runs, and ``IRQ_STATUS[2]`` is set when
it clears. After ``rst_n`` the interface is none, so no frame moves until the
host selects one.

A write to ``phy_mode`` while ``STATUS[1]`` is set does not change the switch
in progress. It is taken when that switch ends: if ``phy_mode`` then differs
from the applied interface, a second switch starts in the next cycle, so
``STATUS[1]`` clears for one cycle and ``IRQ_STATUS[2]`` is set at the end of
each switch. The last value written is the interface that runs at the end.

``speed_10`` takes effect while both MAC domains are held in reset together:
in the next switch, core-engine reset, or reset of both MAC domains by one
``RESET`` write. A reset of one MAC domain alone keeps the speed.

Each wait of the switch sequence ends after 65536 core cycles, except the wait
for the transmit ring while the running interface is at 10 Mb/s, which ends
after 524288 (4.2 ms). The speed is that of the running interface, so a
``CONTROL`` write that also changes ``speed_10`` does not shorten the wait. A
full ring holds at most 42 frames of 42 bytes (12 words each), and each takes
84 byte times on the line with its pad, FCS, preamble and gap. A full ring
therefore leaves in 352,800 cycles (2.82 ms) at 10 Mb/s and 35,280 (282 us) at
100 Mb/s, and the waits are 1.5 and 1.9 times as long.

The timer tick is the unit of every socket timer. ``TICK_DIV`` of 125000 gives
1 ms. A testbench may use a small value to shorten timeouts. 0 is treated as 1.

Counters
~~~~~~~~

Every counter is 16 bits wide, in ``[15:0]`` of its register, and saturates at
``FFFF``. Any write to a counter, whatever its data, clears it. An event in the
cycle of the clearing write is counted, so the counter then reads 1.

======  =====================  =====================================================
offset  name                   counts
======  =====================  =====================================================
``40``  ``RX_FRAMES``          frames handed to the parser with a good FCS
``44``  ``RX_FCS_ERRORS``      frames dropped for a bad FCS, RX_ER or length
``48``  ``RX_IP_ERRORS``       IPv4 frames to the local MAC address dropped for
                               their IP header: a bad checksum, a version other
                               than 4, a header under 20 bytes, a total length
                               that disagrees with the frame (padding to 60 bytes
                               aside), a fragment, or another destination address
``4C``  ``RX_TCP_ERRORS``      TCP segments dropped for a bad checksum or data offset
``50``  ``RX_UNMATCHED``       TCP segments that matched no socket
``54``  ``RX_OVERFLOW_DROPS``  frames dropped because both staging buffers were full,
                               and ARP packets dropped because the ARP unit's queue
                               was full, as given under ARP
``58``  ``RX_RESET_DROPS``     frames dropped by a core or MAC receive reset, as given
                               under Resets
``5C``  ``RX_SWITCH_DROPS``    frames lost to an interface switch, as given below
``60``  ``RX_ICMP_DROPS``      echo requests dropped while the echo responder was busy
``64``  ``TX_FRAMES``          frames written to the transmit ring
``68``  ``ARP_REPLIES``        ARP replies sent
``6C``  ``ICMP_REPLIES``       echo replies sent
``70``  ``RSTS_SENT``          RSTs sent for unmatched segments
======  =====================  =====================================================

A received frame is good when its FCS checks, ``phy_rx_er`` was not asserted
while its data was received, and it holds 60 to 1514 bytes, both bounds
included, from the destination address to the end of the payload or padding
(64 to 1518 bytes with the FCS). Only whole bytes are counted, so a trailing
nibble or dibit is ignored. ``RX_FRAMES`` counts the good frames and
``RX_FCS_ERRORS`` every other frame that reached a staging buffer. A frame
of 59 or 1515 bytes (63 or 1519 with the FCS) is therefore counted as an FCS
error even when its FCS is correct.

The parser takes IPv4 frames to the local MAC address and ARP frames to it or
to broadcast. Any other good frame is counted in ``RX_FRAMES`` alone.

``RX_SWITCH_DROPS`` counts, one count a frame, the frame that ``mac_rx`` was
receiving when the switch stopped it, and every frame whose carrier rises at the
pins from that stop until ``mac_rx`` runs again on the new interface and the
carrier has been low for 504 ns. This can be up to one frame after
``STATUS[1]`` clears. A frame that starts later is received whole. The first
selection after ``rst_n`` counts the frames that start while it runs, and a
switch to no interface counts none after it ends. A receive reset during a
switch counts in ``RX_RESET_DROPS`` only a frame on the line that is not counted
yet, and later frames still count in ``RX_SWITCH_DROPS``. Frames that the parser
still holds when it stops waiting for the staging buffers to empty are counted
in ``RX_RESET_DROPS``.

Interrupt
~~~~~~~~~

``irq_n`` is low while any bit of ``IRQ_STATUS`` is set together with its bit
in ``IRQ_MASK``. It comes from a flop and follows a change within two core
cycles. ``IRQ_STATUS[0]`` follows ``SOCK_IRQ``, which each socket drives from
its own flags and mask. ``IRQ_STATUS[1]`` is set by ``rst_n`` and by every core
reset. If an event sets a bit in the cycle of a clearing write, the bit stays
set.

Socket registers
----------------

Socket ``s`` has a block at byte ``001000 + 100 * s``. A register at word
offset ``n`` (the ``SREG_*`` codes) lies at byte offset ``4 * n`` of the block.
Socket registers are written whole: a write that covers only some bytes of a
socket register writes zeros into the others, so the host should write them as
32-bit words. Each write reaches the socket as one event, in order with the
writes before it.

======  ===================  ======  =======  ========================================
word    name                 access  reset    fields
======  ===================  ======  =======  ========================================
``00``  ``CMD``              W       \-       ``[3:0]`` command, see below
``01``  ``STATUS``           R       0        ``[3:0]`` state, ``[8]`` the last
                                              command was refused
``02``  ``IRQ``              R/W1C   0        interrupt flags, see below
``03``  ``IRQ_MASK``         R/W     0        1 enables the flag
``04``  ``LOCAL_PORT``       R/W     0        ``[15:0]``
``05``  ``REMOTE_IP``        R/W     0        peer address; set by a passive open
``06``  ``REMOTE_PORT``      R/W     0        ``[15:0]``; set by a passive open
``07``  ``RX_REGION``        R/W     0        ``[4:0]`` base in KB, ``[10:8]`` size
``08``  ``TX_REGION``        R/W     0        ``[4:0]`` base in KB, ``[10:8]`` size
``09``  ``RX_WR_PTR``        R       0        ``[15:0]`` end of the received data
``0A``  ``RX_RD_PTR``        R/W     0        ``[15:0]`` end of the data the host took
``0B``  ``TX_WR_PTR``        R/W     0        ``[15:0]`` end of the data to send
``0C``  ``TX_ACK_PTR``       R       0        ``[15:0]`` end of the acknowledged data
``0D``  ``MSS``              R/W     1460     ``[15:0]`` local maximum segment size
``0E``  ``OPTIONS``          R/W     ``80``   ``[0]`` keepalive on, ``[7:4]`` retry
                                              limit
``0F``  ``SND_UNA``          R       0        oldest unacknowledged sequence number
``10``  ``SND_NXT``          R       0        next sequence number to send
``11``  ``RCV_NXT``          R       0        next sequence number expected
``12``  ``PEER_WND``         R       0        ``[15:0]`` window the peer advertised
``30``  ``PEER_MAC_HI``      R/W     \-       next hop MAC ``[47:16]``
``31``  ``PEER_MAC_LO``      R/W     \-       ``[31:16]`` next hop MAC ``[15:0]``
``32``  ``TIMERS``           R/W     \-       ``[31:16]`` retransmit timeout in
                                              ticks, ``[15:0]`` keepalive interval
                                              in ticks
``33``  ``IP_FIELDS``        R/W     \-       ``[31:24]`` TTL, ``[23:16]`` TOS
======  ===================  ======  =======  ========================================

Words ``30`` to ``33`` are the socket's two 64-bit words of the parameter RAM
(``30`` and ``31`` are word ``2s``, ``32`` and ``33`` word ``2s+1``). They take
byte enables like chip registers, and their bits outside the named fields read
back as written. The parameter RAM is not reset, so the host must write ``TIMERS``
and ``IP_FIELDS`` before it opens the socket. The chip writes the next hop MAC itself, from
the SYN of a passive open or from ARP for an active open.

Timer deadlines are compared in 16-bit serial arithmetic, so no timer is set
more than ``7FFF`` ticks (32.8 s at the default tick) ahead. A retransmit field
or a keepalive interval above ``7FFF`` counts as ``7FFF``, and so does a
``TIME_WAIT`` of four timeouts that would be longer.

States
~~~~~~

=====  ===============  =====  ===============
code   state            code   state
=====  ===============  =====  ===============
0      ``CLOSED``       6      ``FIN_WAIT_1``
1      ``LISTEN``       7      ``FIN_WAIT_2``
2      ``ARP_WAIT``     8      ``CLOSING``
3      ``SYN_SENT``     9      ``TIME_WAIT``
4      ``SYN_RCVD``     10     ``CLOSE_WAIT``
5      ``ESTABLISHED``  11     ``LAST_ACK``
=====  ===============  =====  ===============

Commands
~~~~~~~~

A write to ``CMD`` posts the command. A command that its state does not allow
is refused: it changes nothing and sets ``STATUS[8]``, which the next accepted
command clears.

=================  ==========================================================
command            effect by state
=================  ==========================================================
``1`` LISTEN       ``CLOSED``: clear the four pointers, go to ``LISTEN``.
                   Refused elsewhere, and refused if another socket already
                   listens on the same local port.
``2`` CONNECT      ``CLOSED``: clear the four pointers, go to ``ARP_WAIT``
                   and resolve the next hop. Refused elsewhere, and refused if
                   another open socket (in any state but ``CLOSED`` and
                   ``LISTEN``) has the same local port, remote address and
                   remote port. A listener on the same port never refuses it.
``3`` SEND         ``ESTABLISHED``, ``CLOSE_WAIT``: send the data up to
                   ``TX_WR_PTR``. Refused elsewhere.
``4`` CLOSE        ``LISTEN``, ``ARP_WAIT``, ``SYN_SENT``: go to ``CLOSED``.
                   ``SYN_RCVD``, ``ESTABLISHED``: send FIN after the queued
                   data, go to ``FIN_WAIT_1`` (from ``SYN_RCVD`` the FIN
                   follows the peer's ACK of the SYN-ACK). ``CLOSE_WAIT``: send FIN after
                   the queued data, go to ``LAST_ACK``. Refused elsewhere.
``5`` ABORT        ``SYN_RCVD`` to ``LAST_ACK`` except ``TIME_WAIT``: send RST,
                   go to ``CLOSED``. ``LISTEN``, ``ARP_WAIT``, ``SYN_SENT``,
                   ``TIME_WAIT``: go to ``CLOSED`` silently. ``CLOSED``: no
                   effect, not refused.
other              refused
=================  ==========================================================

Socket interrupt flags
~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ==================================================
bit    name             set when
=====  ===============  ==================================================
0      ``CONNECTED``    the socket enters ``ESTABLISHED``
1      ``RECEIVED``     ``RX_WR_PTR`` moves
2      ``SENT``         ``TX_ACK_PTR`` moves
3      ``PEER_CLOSED``  the peer's FIN is accepted
4      ``RESET``        an accepted RST closes the socket
5      ``TIMEOUT``      retries, keepalives or ARP ran out and the socket
                        closed
=====  ===============  ==================================================

Regions and data
~~~~~~~~~~~~~~~~

A region is given by a base in KB and a size code: 0 none, 1 to 5 for 1, 2, 4,
8 and 16 KB. A 16-bit byte pointer ``p`` addresses socket-buffer byte
``base * 1024 + (p mod size)``, which the host reads and writes at
``100000`` plus that byte. A region must be aligned to its size and must lie
below ``7800``, because the top 2 KB hold the responders' frames. The chip does
not check either rule. The host must set both regions before LISTEN or
CONNECT and leave them alone while the socket is open.

To receive, the host reads ``RX_WR_PTR``, reads the bytes from ``RX_RD_PTR``
up to it (splitting the read where the region wraps), then writes the new
``RX_RD_PTR``. The free space of the region, ``size - (RX_WR_PTR -
RX_RD_PTR)`` in 16-bit arithmetic, is the window the socket advertises.

To send, the host writes payload from ``TX_WR_PTR`` onwards into the transmit
region, then writes the new ``TX_WR_PTR`` and then ``CMD`` = SEND. It may
write at most ``size - (TX_WR_PTR - TX_ACK_PTR)`` bytes ahead. Because the port
performs writes in order, the payload is in the buffer before the socket sees
the pointer.

Pointers are cleared by LISTEN and CONNECT and count bytes of the stream, so
SYN and FIN occupy no pointer position.

A write of ``RX_RD_PTR`` is taken in any state when it moves the pointer
forward to at most ``RX_WR_PTR``. A write of ``TX_WR_PTR`` is taken only in
``ESTABLISHED`` and ``CLOSE_WAIT``, forward and at most the region size past
``TX_ACK_PTR``. Other pointer writes are ignored.

TCP behaviour
-------------

The ordering rules below were checked by model, and the cases the model
decided are recorded in *Protocol models*.

Opening
  LISTEN waits for a SYN to the local port from any peer. The SYN's source
  MAC, address and port become the socket's peer, and the socket answers with
  SYN-ACK and moves to ``SYN_RCVD``. CONNECT finds the next hop (the remote
  address if it is on the local subnet, otherwise the gateway) in the ARP
  cache or by ARP, then sends SYN and moves to ``SYN_SENT``. A SYN and a
  SYN-ACK carry the MSS option with ``MSS``. The initial sequence number is not
  specified, and a testbench takes it from the SYN. Data in a SYN is not
  taken, and the SYN-ACK acknowledges the SYN alone.

Segment size
  A segment carries at most the smaller of the local ``MSS`` and the peer's
  MSS option (536 without one), and never more than the peer's window allows.

Receiving
  Data is accepted only in order. A segment is accepted when its sequence
  number equals ``RCV_NXT`` and its payload fits the free space of the receive
  region. The decision is taken before any byte is written, so a rejected
  segment writes nothing. A rejected segment with payload is answered with an
  ACK for ``RCV_NXT``. An accepted segment moves ``RX_WR_PTR`` and
  ``RCV_NXT`` only after its TCP checksum checks. Every accepted segment is
  acknowledged. When a ``RX_RD_PTR`` write opens the window from less than one
  segment to at least one, a segment being the smaller of ``MSS`` and the
  peer's MSS option (536 without one), or the region if that is smaller, the
  socket sends a window update.

Retransmission
  The retransmit timer runs while data or a SYN or FIN is unacknowledged. Its
  first timeout is the ``TIMERS`` retransmit field, and it doubles on each retry
  up to ``7FFF`` ticks. Each later timeout runs from the expiry that rewound
  the socket. On expiry the socket goes back to ``SND_UNA`` and
  resends from there (go-back-N). An ACK for new data resets the timeout and
  the retry count. When the count passes the ``OPTIONS`` retry limit, the
  socket sends RST, closes and sets ``TIMEOUT``.

  The timer starts when a segment is written into the transmit ring, so its
  first timeout also covers the frames queued ahead of it, and a deadline can
  pass up to one tick early. The retransmit field must therefore exceed the
  time a full ring takes to leave at the running speed (see Chip registers)
  by at least one tick, or a first copy still in the ring is sent again and
  spends a retry. At the default 1 ms tick that is at least 4 ticks at
  10 Mb/s and 2 ticks at 100 Mb/s.

Zero-window probe
  The retransmit timer also runs while data waits, nothing is unacknowledged
  and the peer's window is zero. On expiry the socket sends one byte from
  ``SND_UNA`` as a probe, with the same backoff. An answer that still shows a
  zero window resets the retry count, so a live peer is probed for ever. It
  does not reset the backoff, so the wait keeps doubling up to ``7FFF``
  ticks (with a retransmit field of 300 ticks, the first three probes wait
  300, 600 and 1200 ticks). Only an ACK for new data starts the backoff again
  from the retransmit field.

Keepalive
  With ``OPTIONS[0]`` set, an ``ESTABLISHED`` socket with nothing to send or
  acknowledge sends a keepalive (no payload, sequence number ``SND_NXT - 1``)
  when the ``TIMERS`` keepalive interval passes without a segment from the
  peer. Any segment from the peer restarts the interval and clears the count.
  When the count passes the retry limit, the socket sends RST, closes and sets
  ``TIMEOUT``.

Closing
  Either side may close first, or both at once (``CLOSING``). A FIN is sent
  after all data up to ``TX_WR_PTR`` and only after the CLOSE command. The
  peer's FIN is accepted in order like data, sets ``PEER_CLOSED`` and moves
  the socket to ``CLOSE_WAIT`` or onwards. ``TIME_WAIT`` lasts four times the
  ``TIMERS`` retransmit timeout, and a retransmitted FIN in it is acknowledged
  and restarts it. ``FIN_WAIT_2`` ends the same way after four retransmit
  timeouts without a segment from the peer. Both then go to ``CLOSED``
  without an interrupt.

Resets
  A received RST is accepted when its sequence number lies in the receive
  window (equals ``RCV_NXT`` when the window is zero), or in ``SYN_SENT`` when
  it acknowledges the SYN. It closes the socket and sets ``RESET``, except
  that a passive socket in ``SYN_RCVD`` returns to ``LISTEN``. A received RST
  never draws a RST. A segment that matches no socket draws a RST from the
  RST responder unless it carries RST itself. A SYN to a listening port goes
  to the lowest-numbered listening socket, and an exact 4-tuple match always
  wins over a listener.

  The RST responder holds one RST at a time. It is busy from the cycle it
  takes a segment until that RST is written into the transmit ring, which
  includes any wait for ring room. An unmatched segment that arrives in that
  time is dropped and draws no RST. It is counted in ``RX_UNMATCHED`` like
  every unmatched segment, but not in ``RSTS_SENT``, and no counter records
  the missing RST.

ARP
  The cache holds 16 entries in flops, filled from ARP requests and replies
  addressed to the chip, first into a free entry and then into each entry in
  turn, in the order in which they were filled, never aged. The chip answers
  every ARP request for its local address. Its ARP frames, replies and its own
  requests, wait in eight places for room in the transmit ring and leave in
  order. A request that finds all eight places taken is learned but not
  answered, and is counted in ``RX_OVERFLOW_DROPS``. So is any ARP packet that
  arrives while two others wait to be learned, which only a burst from the
  staging buffers can cause. A CONNECT whose next hop misses the cache sends
  an ARP request every 100 ticks, three in all. With no answer the socket
  closes with ``TIMEOUT``.

ICMP
  An echo request for the local address of up to 1514 bytes is answered with
  the same identifier, sequence number and data. The reply carries a plain
  20-byte IPv4 header, without the request's options. One request is held at
  a time. One arriving while the responder is busy is dropped and counted in
  ``RX_ICMP_DROPS``.

Concurrent requests
-------------------

==============================================  ================================================
requests that meet                              outcome
==============================================  ================================================
several sockets, responders and the host on     round robin over ``SOCKETS`` + 4 channels, one
the socket buffer                               access a cycle; the host has its own channel, so
                                                it waits at most one round
parser, responder and builder in one channel    parser first, then the responder, then the builder
host and engine on one region                   no conflict: the host writes ``RX_RD_PTR`` and
                                                ``TX_WR_PTR``, the engine ``RX_WR_PTR`` and
                                                ``TX_ACK_PTR``; the engine never writes past
                                                ``RX_RD_PTR`` nor reads past ``TX_WR_PTR``
events for one socket in one cycle (segment,    taken one every five cycles in the order parser,
sent frame, ARP, host, timer)                   builder, ARP unit, host, timer scan, and each
                                                applied two cycles after it is taken
host command and a segment on one socket        the segment first, then the command
host write to a socket register the engine      applied in event order; the later one stands
also updates (``IRQ``, peer address)
host W1C and a new event on one flag            the flag stays set
host clear and a counter event in one cycle     the counter reads 1
host read while a word is written               the read returns the whole old or the whole new
                                                word; a 64-bit socket-buffer word is written in
                                                one access
parameter RAM                                   fixed priority: host, parser, ARP unit, builder
==============================================  ================================================
