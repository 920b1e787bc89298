Unit interfaces
===============

The core ``toe_core`` is built from the units of the plan, wired in
``rtl/toe_core.sv``. Widths, codes and the socket event record are in
``rtl/toe_pkg.sv``. This note gives the rules that the port lists alone do not
show. All units except the MACs, the SPI shift logic and the clock muxes run on
``clk_sys``.

Byte order
----------

Every multi-byte field is held in network order: the first byte on the wire is
the most significant. A MAC address is ``[47:0]`` with ``[47:40]`` first, an IP
address ``[31:0]`` with ``[31:24]`` first.

A 32-bit staging word holds frame bytes ``4k .. 4k+3`` in bits ``[31:24]``
down to ``[7:0]``. A 64-bit socket-buffer word holds bytes ``8k .. 8k+7`` in
bits ``[63:56]`` down to ``[7:0]``. Mask bit ``i`` enables data bits
``[8i+7:8i]``, so byte 0 of a word is mask bit 7.

Receive staging
---------------

``mac_rx`` fills ``u_rxstage0`` and ``u_rxstage1`` alternately, starting with
buffer 0 after its reset. A frame is written from its first destination-MAC
byte, FCS included, from word 0. When the frame ends, the MAC holds ``lenN``
(bytes without FCS) and ``okN`` stable and toggles ``done_toggle[N]``.
``okN`` is set when the FCS is good, ``rx_er`` was never asserted and the
length without FCS lies between 60 and 1514 bytes. A frame that finds its next
buffer still full is dropped and toggles ``overflow_toggle``.

``rx_parser`` takes the buffers in the same alternating order, reads each word
through port B, and returns the buffer by toggling ``rx_free_toggle[N]``.
``lenN`` and ``okN`` are sampled only after the synchronised done toggle has
been seen, so they cross as qualified data.

Transmit staging
----------------

``u_txstage`` is a ring of 512 words. For each frame ``tx_builder`` writes a
length word (bytes without FCS in ``[10:0]``), then the frame bytes from the
destination MAC onwards. The builder publishes its Gray-coded 10-bit word
pointer ``wr_gray`` only after the whole frame is written, and starts a frame
only when the ring has room for all of it. ``mac_tx`` reads a length word, the
frame, pads it to 60 bytes, adds the FCS and keeps the interframe gap, then
publishes ``rd_gray`` past the frame.

Socket buffer
-------------

The buffer is 4,096 words of 64 bits. Word address ``[11:9]`` selects the
bank and ``[8:0]`` the row. Each socket has a receive and a transmit region.
A region is given by a base in kilobytes (5 bits) and a size code: 0 none,
1 to 5 for 1, 2, 4, 8 and 16 KB. A 16-bit byte pointer ``p`` maps to byte
``base * 1024 + (p mod size)``. The free space of a receive region is
``size - (wr_ptr - rd_ptr)`` in 16-bit arithmetic.

The top 2 KB hold the responders' regions (``ICMP_REGION``, ``ARP_REGION``,
``RST_REGION``). Host region settings are not checked against them.

Arbiter channels 0 to ``SOCKETS-1`` belong to the sockets. Channels
``SOCKETS + CHAN_ARP``, ``+ CHAN_ICMP``, ``+ CHAN_RST`` and ``+ CHAN_HOST``
follow. The parser writes TCP payload in the socket's channel and a stored
echo request in the ICMP channel; the builder reads in the channel of the
socket or responder that it serves. Within a channel the parser comes first,
then a responder, then the builder. Channels are granted round robin, one
access a cycle.

A client holds ``valid`` and its fields until ``ready``. Read data for the
builder and the host returns in request order, one ``rvalid`` pulse each, on
the shared ``rdata``, a fixed number of cycles after acceptance.

Parameter RAM
-------------

Two words per socket, at ``2s`` and ``2s+1``:

========  =================================================================
word      contents
========  =================================================================
``2s``    ``[63:16]`` remote MAC (next hop), ``[15:0]`` reserved
``2s+1``  ``[63:48]`` retransmit timeout in ticks, ``[47:32]`` keepalive
          interval in ticks, ``[31:24]`` TTL, ``[23:16]`` TOS
========  =================================================================

The parser writes the remote MAC of a SYN that opens a listening socket, the
ARP unit writes the resolved next hop of an active open, and the host reads and
writes both words. The builder reads both words for every socket frame.

Socket event bus
----------------

Five sources post ``sock_event_t`` records to ``socket_array`` with
valid/ready. The array grants one a cycle in fixed priority: parser, builder,
ARP unit, host, timer scan. The granted record is registered and broadcast,
and the addressed socket applies it on the next edge, so the socket's views
show the effect two cycles after ``ready``. A source that needs to see the
effect waits those two cycles.

A source whose socket is being updated waits until that socket's descriptor
is rebuilt, so events for one socket are taken at most one every five cycles.
A segment is taken no earlier than the cycle after the parser offers it,
because its checks read the socket a cycle ahead. Only the first source in
priority that offers an event can be taken, so every source behind a waiting
one waits too, and events offered together for one socket are applied in
priority order.

=============== ======================================================================
kind            fields and meaning
=============== ======================================================================
``RX_SEG``      A TCP segment whose IP and TCP checksums are good, for this socket.
                ``flags``, ``seq``, ``ack``, ``wnd``, ``len`` are the segment's;
                ``accept`` says that its payload was written at the receive write
                pointer (sequence equal to ``rcv_nxt`` and the payload fits the free
                space). ``mss`` is the MSS option of a SYN, or 0. ``remote_ip`` and
                ``remote_port`` are the source, used when a listener takes a SYN.
``TX_SENT``     The builder wrote a segment to staging. ``flags``, ``seq``, ``len``
                are what it sent, copied from the socket's transmit descriptor when
                it started; ``data`` is ``{rto, keepalive}`` from the parameter RAM.
``HOST_CMD``    ``data[3:0]`` is a command code ``CMD_*``.
``HOST_WRITE``  A socket register write: ``reg_addr`` and ``data``.
``TIMER_RTX``   The retransmit deadline passed (also used for the zero-window probe).
                ``data[15:0]`` carries the deadline that the scan saw; a socket
                applies a timer event only while that deadline is still armed.
``TIMER_KA``    The keepalive deadline passed.
``TIMER_TW``    The TIME_WAIT or FIN_WAIT_2 deadline passed.
``ARP_DONE``    The next hop's MAC is in the parameter RAM.
``ARP_FAIL``    No ARP answer after the retries.
=============== ======================================================================

A segment with a bad checksum posts no event. A segment that matches no socket
posts no event and goes to the RST responder unless it carries RST.

Transmit descriptor
-------------------

Each socket shows whether it needs to send (``sock_tx_req``) and what: TCP
flags, sequence number, payload length, the transmit-region pointer of the
first payload byte, and the window to advertise. The acknowledgement number is
``sock_rcv_nxt``. The builder picks a requesting socket round robin with the
responders, copies the descriptor, reads the parameter words, builds and writes
the frame, then posts ``TX_SENT``. The socket applies ``TX_SENT`` only while
its ``snd_nxt`` still equals the ``seq`` of the event, so a segment overtaken by
a retransmit timeout or a reset changes nothing.

The descriptor is rebuilt over three cycles after the socket's state changes,
and ``sock_tx_req`` is held low for exactly those cycles (cycles T+2 to T+4
for an event accepted in cycle T). In any cycle in which ``sock_tx_req`` is
high, the descriptor and the state views therefore come from the same update.
The builder copies the descriptor, ``sock_rcv_nxt`` and the other socket fields
in one cycle, and only if the socket's ``sock_tx_req`` is high in that cycle.
A request that was seen when the socket was chosen but is low at the copy is
dropped, and the socket is chosen again once it asks. After its ``TX_SENT``
is accepted in cycle T, the builder chooses again no earlier than T+3, from
requests seen from T+2 on, so it never copies the segment that it has just
sent.

Responders
----------

The parser stores an echo request from byte 0 in the ICMP region, but only
while ``icmp_ready`` is high; otherwise it drops and counts it. The IPv4
options are left out of the copy, so the ICMP message always starts at byte
34. Then it pulses ``icmp_valid`` with the reply's length, the sender's MAC
and IP and the request's ICMP checksum. The responder rewrites the Ethernet,
IP and ICMP header bytes in place (bytes 0 to 37, a 20-byte IPv4 header,
leaving the identifier and sequence number), and asks the builder to send
``len`` bytes from the region.

The RST responder writes a 54-byte frame at ``RST_REGION`` and holds it until
the builder's ``tx_done``. The ARP unit writes each 42-byte frame into the
next of eight 6-word slots of ``ARP_REGION`` as soon as the request that it
answers is learned, and asks the builder for the oldest slot with
``arp_tx_base``. It holds two parsed packets. A packet that finds both
places taken, or a request for the local address that finds every slot
taken, is dropped and counted with the overflow drops.

Timebase
--------

``timer_scan`` pulses ``tick`` every ``cfg_tick_div`` core cycles and counts
``tick_now``. Deadlines are ``tick_now`` values, compared in 16-bit serial
arithmetic (expired when ``tick_now - deadline`` is below ``2**15``). The
engine sets every deadline at most ``7FFF`` ticks ahead of ``tick_now``, so
none counts as expired when it is set. The scan visits one socket a cycle.

Resets
------

``core_rst_n`` resets every ``clk_sys`` unit except ``mode_ctrl``, which times
the core reset and runs on ``rst_n`` alone, like the configuration and the
counters. Its switch sequence, the applied interface and the line watcher
therefore go on through a core reset: a switch in progress completes, and the
watcher counts frames from the first cycle of the reset. ``rx_side_rst_n`` and
``tx_side_rst_n`` reset the core-side halves of the receive and transmit
crossings; the parser and builder abort the frame in work, and the parser
counts each frame that it held. ``mode_ctrl`` asserts them with the MAC domain
resets. On a soft core reset they fall 8 cycles ahead of ``core_rst_n``, so
that the parser's drop pulses are counted before the core stops, and all
three rise together.

While the MAC receive domain is held, ``mode_ctrl`` watches ``phy_rx_dv``
through a synchroniser and counts every frame that starts on the line, in
``RX_SWITCH_DROPS`` during a switch and in ``RX_RESET_DROPS`` during a reset.
The MAC is released only after the line has been quiet for 504 ns, so a frame
is never taken from its middle.

In a switch the watcher counts from the cycle in which ``rx_stop`` rises.
``mac_rx`` refuses a new frame only on a stop that it had already seen at its
previous sample point, so a frame whose carrier rose before ``rx_stop`` is
taken and then cut, and its abort toggle counts it. The toggle does not count
a frame that the watcher has already counted, so each frame counts once. Once
``rx_stop`` falls, ``mac_rx`` takes a frame whose carrier is already up and
looks for its SFD. It sees the release within four of its sample points,
well before the SFD of a frame that started after the release.

``RX_RESET_DROPS`` adds the parser's ``cnt_rx_reset_drop`` and the watcher's
``cnt_line_reset_drop``, which may pulse in the same cycle. The parser sends
its drops one a cycle, and ``mode_ctrl`` raises at most one of
``cnt_switch_drop`` and ``cnt_line_reset_drop`` in a cycle, so
``RX_SWITCH_DROPS`` has a single source.
