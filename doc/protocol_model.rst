Protocol models
===============

Two Murphi models check the socket engine's TCP rules. ``models/tcp_socket.m`` is the message model: one engine socket talks to
a peer over a channel that loses, duplicates and reorders segments, and every
segment that a state does not expect is an error. ``models/socket_pipeline.m``
is the pipeline model: the socket event bus of *Unit interfaces*, cycle by
cycle, with the five event sources, the registered bus and the socket that
applies one event per cycle. The rules that the models settled are listed
below under *Decisions for the specification*, and every counterexample is a
bench test.

``make model`` turns each model into a C checker with Rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it. A model fails the
target when it reports an error, exits non-zero, prints no state count, or
runs past five minutes. The target is not part of CI.

Message model
-------------

The model holds two sockets, side 0 being the engine and side 1 the peer,
and a channel of two slots that both directions share. A slot can be
delivered, lost, or delivered as a copy while it stays in the channel, which
is how a duplicate arrives later. Any slot can go first, so segments reorder.
A segment sent into a full channel is lost.

Sequence numbers count modulo 8, every segment carries at most one byte, and
at most two bytes are unacknowledged. The initial sequence numbers are 6 and
5, so both streams cross the wrap from 7 to 0. A stream of SYN, two bytes and
FIN uses four numbers, so after the FIN ``RCV_NXT`` lies half the space ahead
of the SYN, and a duplicate SYN arriving then sits on the boundary of every
half-space comparison. That is the smallest space in which old and new
segments collide: with four numbers the comparisons would confuse them within
one connection, and with more no old segment would reach the boundary.

The engine side follows the rules of *Meerkat-TOE interface*, section *TCP
behaviour*:

- active open, passive open and simultaneous open;
- in-order receive only: a byte is written when its sequence number equals
  ``RCV_NXT`` and the region has room, and any other segment with payload or
  FIN writes nothing and draws an ACK;
- go-back-N from ``SND_UNA`` on a retransmit timeout, with a retry count and
  an abort (RST) past the limit;
- the zero-window probe, one byte past the window from ``SND_UNA``, with the
  retry count cleared by an answer that still shows a zero window;
- keepalive from ``ESTABLISHED`` with nothing to send, with its own count;
- a window update when a host read opens a closed window;
- close in either order or both at once, ``TIME_WAIT`` ending at any time;
- RST accepted in the window (or acknowledging the SYN in ``SYN_SENT``), never
  answered, and a RST for every other segment that finds no connection.

Timers fire at any time while they are armed, which covers every timeout
value. The retry limit and keepalive run only in the two abort scenarios
below, because elsewhere they would give every state an easy way out and
hide a stall from the liveness check. The peer shares the engine's receive
rules and its retransmit timer, but it never gives up, it may send its last
byte together with its FIN, and in the abort scenarios it may reset the
connection at any time. It offers a zero window until its region is empty
(silly-window avoidance), so the engine often has data waiting behind a zero
window.

The model runs eight scenarios from its start states:

=====================  ==========  ======  ======  ===========================================
scenario               opened by   engine  peer    used for
                                   bytes   bytes
=====================  ==========  ======  ======  ===========================================
``ACTIVE_OPEN``        engine      2       1       go-back-N over two bytes, probe, close
``PASSIVE_OPEN``       peer        1       2       receive into a one-byte region (full region)
``SIMULTANEOUS_OPEN``  both        1       1       simultaneous open and close
``ACTIVE_ABORTS``      engine      1       1       retry limit, keepalive, peer RST
``PASSIVE_ABORTS``     peer        1       1       the same, and RST in ``SYN_RCVD``
``PROGRESS_ACTIVE``    engine      2       1       liveness, one segment each way in flight
``PROGRESS_PASSIVE``   peer        1       1       liveness, one segment each way in flight
``RST_STORM``          nobody      0       0       two closed engines and one delayed segment
=====================  ==========  ======  ======  ===========================================

The engine's receive region holds one byte and the peer's two. In
``RST_STORM`` both sides are engines and the channel starts with one data
segment of any sequence and acknowledgement number.

====================================================  =========  ==========================================
check (message of the model)                          kind       meaning
====================================================  =========  ==========================================
host read a byte out of order                         assertion  each byte reaches the host once, in order,
                                                                 with its data
payload written over unread data                      assertion  a write never passes the read pointer
FIN accepted before the whole stream                  assertion  a FIN never overtakes data
payload sent that the host never wrote                assertion  the sender never reads an empty slot
six ``error`` statements                              assertion  a segment that the state does not expect
no reply to a reset                                   invariant  no segment answers a RST (``RST_STORM``)
closed after a clean close means every byte arrived   invariant  ``TIME_WAIT`` only after the whole stream
sent numbers stay within the written stream           invariant  ``SND_UNA`` <= ``SND_NXT`` <= end of data
                                                                 and FIN
connection completes                                  liveness   from every state of a progress scenario
                                                                 both sides can still close with every
                                                                 byte read, unless a reset happened
====================================================  =========  ==========================================

Liveness in Rumur means that a state satisfying the property stays reachable
from every reachable state, so it assumes a channel that delivers sooner or
later. Deadlock is a state from which it is not, and the target turns Rumur's
own deadlock check off because a finished connection is such a state.

Pipeline model
--------------

Each cycle is two steps. In the front step the parser, the builder and the
ARP unit decide, and in the back step the host and the timer scan decide and
then the clock edge comes. Every decision reads the registers of the current
cycle, so splitting the cycle changes nothing. At the edge the socket applies
the event held in the bus register while the arbiter loads the next one in
the fixed order parser, builder, ARP unit, host, timer scan. An event taken
in cycle ``t`` therefore changes the socket at the end of ``t+1``.

================  ======================================================================
source            behaviour in the model
================  ======================================================================
parser            Takes a snapshot of the socket when a header is parsed and decides
                  ``accept`` from it. Writes the payload at the snapshot's write
                  pointer a cycle or more later, then posts ``RX_SEG`` if the checksum is
                  good and nothing if it is bad. Waits one cycle after its event is
                  taken, so its next snapshot sees the event applied.
builder           Copies the transmit descriptor, builds for one cycle or more, posts
                  ``TX_SENT`` with the sequence, acknowledgement and window it sent, and
                  takes no descriptor in the cycle after its event is taken.
ARP unit          Answers an ``ARP_WAIT`` socket once, with ``ARP_DONE`` or ``ARP_FAIL``.
host              Writes ``CMD`` (CONNECT, LISTEN, CLOSE, ABORT), ``RX_RD_PTR`` after
                  reading a byte, or ``TX_WR_PTR`` after writing one, one event at a
                  time with a cycle between them.
timer scan        Finds the retransmit, keepalive or ``TIME_WAIT`` deadline passed while
                  it is armed and posts the event with the deadline it saw. It returns
                  to the socket no sooner than two cycles after its event is taken,
                  which holds for any ``SOCKETS`` of three or more.
================  ======================================================================

The socket holds ``state``, ``SND_UNA``, ``SND_NXT``, the peer window,
``TX_WR_PTR``, the close request, ``RCV_NXT``, ``RX_WR_PTR``, ``RX_RD_PTR``,
the retry count, the one-segment flag of a timeout, the ACK and keepalive
requests and the retransmit deadline (as a value that changes at every load).
Its transmit descriptor asks for SYN or SYN-ACK, else data, else FIN, else
ACK, else keepalive. The peer is any sender: the parser picks one of 18
segments relative to the registers it reads (SYN, SYN-ACK, RST, ACK of
``SND_UNA`` or of the highest number sent, data one behind, at or one ahead
of ``RCV_NXT``, FIN, each with window 0 or 1). The engine sends one byte, the
peer two bytes and a FIN, and both regions hold one byte, which is the
smallest size at which a write can reach unread data.

========================================================  =========  ==========================================
check (message of the model)                              kind       meaning
========================================================  =========  ==========================================
payload written over unread data                          assertion  R1, at every payload write
accepted payload is not at rcv_nxt                        assertion  ``accept`` still holds at apply
accepted payload has no room                              assertion  the same
payload accepted for a socket that takes none             assertion  the same
write pointer moves over unchecked data                   assertion  the bytes under the pointer came from
                                                                     this frame, with a good checksum
event posted before the previous one was applied          assertion  each event is applied exactly once
event applied twice                                       assertion  the same
snd_nxt moved backwards                                   assertion  ``TX_SENT`` moves ``SND_NXT`` forward
snd_nxt passed the transmit write pointer                 assertion  and within the data and FIN
a segment built before a rewind or a close moved snd_nxt  assertion  a stale ``TX_SENT`` changes nothing
retransmit applied after its deadline was reloaded        assertion  a stale ``TIMER_RTX`` changes nothing
host read a byte out of order                             assertion  the host's view of the regions
host overwrote unacknowledged data                        assertion  the same
builder sent a byte the host has not written              assertion  the same
an owed ACK stays requested                               invariant  no ACK request is lost
sequence numbers in order                                 invariant  ``SND_UNA`` <= ``SND_NXT`` <= data end,
                                                                     ``TX_WR_PTR`` within the region
every posted event is granted                             liveness   no source waits for ever
========================================================  =========  ==========================================

Results
-------

Both models pass with ``make model``. The times were taken on the 15-core
machine while other jobs kept its load average between 20 and 27. Rumur
proves liveness after the search, and that pass takes a third of the message
model's time and five sixths of the pipeline model's.

======================  ===========  ============  ==========  ==========
model                   states       rules fired   search (s)  total (s)
======================  ===========  ============  ==========  ==========
``tcp_socket``          7,621,333    67,965,029    81          121
``socket_pipeline``     5,522,386    15,044,632    16          97
======================  ===========  ============  ==========  ==========

``make model MODEL_FAULT=N`` checks a copy of the models with rule ``N``
broken. Each fault applies to one model, the other passes unchanged. Every
fault was caught:

=====  ====================  ======================================  ===========================================
fault  model                 broken rule                             caught by
=====  ====================  ======================================  ===========================================
1      ``tcp_socket``        payload accepted anywhere in the        host read a byte out of order (5,784
                             window                                  states)
2      ``tcp_socket``        payload accepted without room           payload written over unread data (20,488)
3      ``tcp_socket``        no zero-window probe                    connection completes violated (7,388,824)
4      ``tcp_socket``        a RST answered with a RST               no reply to a reset (87)
5      ``socket_pipeline``   ``TX_SENT`` clears the ACK request      an owed ACK stays requested (8,753)
                             whatever it carried
6      ``socket_pipeline``   ``TX_SENT`` applied without the         a segment built before a rewind or a
                             ``SND_NXT`` check                       close moved snd_nxt (93,787)
7      ``socket_pipeline``   ``TIMER_RTX`` applied without its       retransmit applied after its deadline was
                             deadline check                          reloaded (106,627)
8      ``socket_pipeline``   parser accepts one past ``RCV_NXT``     accepted payload is not at rcv_nxt (3,513)
9      ``socket_pipeline``   parser takes its next snapshot without  payload written over unread data (43,475)
                             waiting
=====  ====================  ======================================  ===========================================

Decisions for the specification
-------------------------------

These rules were left open by *Unit interfaces* and *Meerkat-TOE interface*
or were found necessary by the models. The RTL must follow them.

- The acknowledgement field of every segment except a RST is processed in a
  synchronised state whatever the segment's sequence number. The sequence
  check gates only the payload and the FIN. A segment without payload or FIN
  whose sequence number lies outside the window draws an ACK, which is how a
  keepalive is answered.
- An acknowledgement beyond ``SND_NXT`` (data sent before a go-back-N rewind)
  or behind ``SND_UNA`` is ignored, and the segment's payload and FIN are
  still taken. An unacceptable acknowledgement in ``SYN_RCVD`` draws a RST.
- The peer window is taken from every segment whose acknowledgement lies
  between ``SND_UNA`` and ``SND_NXT``. There is no check of segment order, so
  an old reordered segment can close the window again, and the zero-window
  probe recovers from it.
- The zero-window probe runs in every state that can still send data:
  ``ESTABLISHED``, ``CLOSE_WAIT``, and ``FIN_WAIT_1``, ``CLOSING`` and
  ``LAST_ACK`` after a rewind behind data that has not been resent.
- A SYN without ACK in a synchronised state, at any sequence number, draws an
  ACK and changes nothing. A SYN-ACK there has its acknowledgement processed
  and draws an ACK. In ``SYN_RCVD`` a retransmitted SYN makes the socket
  resend its SYN-ACK.
- Simultaneous open is supported: a SYN without ACK in ``SYN_SENT`` moves the
  socket to ``SYN_RCVD`` and draws a SYN-ACK.
- The engine sends its FIN in a segment of its own and accepts a FIN that
  arrives with the last payload byte. A FIN at ``RCV_NXT`` is accepted even
  when the region is full.
- ``TX_SENT`` must not clear an ACK request that arose after the builder
  copied the descriptor. In the model ``TX_SENT`` carries the acknowledgement
  number and the window that it sent and clears the request only when both
  still equal ``RCV_NXT`` and the window now. A second flag, set by every
  request while a descriptor is out and copied into the request by
  ``TX_SENT``, does the same without new event fields.
- ``TX_SENT`` counts only while ``SND_NXT`` equals its ``seq`` and the state
  still sends that kind of segment (SYN in ``SYN_SENT``, SYN-ACK in
  ``SYN_RCVD``, data and FIN in ``ESTABLISHED``, ``CLOSE_WAIT``,
  ``FIN_WAIT_1``, ``CLOSING`` and ``LAST_ACK``). A keepalive counts while its
  ``seq`` is ``SND_NXT - 1``.
- A timer event carries the deadline that the scan saw and counts only while
  that deadline is still armed, so a deadline reloaded after the scan's visit
  does not rewind ``SND_NXT`` or count a retry.
- Any segment sent clears the keepalive request.
- The parser waits until two cycles after its ``RX_SEG`` was taken before it
  takes the next snapshot, the builder likewise before it copies the next
  descriptor, and the timer scan returns to a socket no sooner. The model
  fails when the parser does not wait.
- An ``RX_SEG`` whose socket closed between the snapshot and the apply is
  dropped, and its payload stays above the write pointer.

Counterexamples and bench tests
-------------------------------

Each case below was found by a model, either against a first version of a
rule or through one of the faults above, and is a test for the top-level
bench. Unless stated, the region holds one byte and the peer's window is one
MSS.

``probe_after_rewind``
  The engine writes two segments and CLOSE, sends both and its FIN, and the
  retransmit timeout rewinds it to ``SND_UNA``. The resent segment is lost.
  The peer acknowledges the first segment with window 0 and its window update
  is lost. The engine must probe from ``FIN_WAIT_1``, then send the second
  segment and the FIN and close. The first message model armed the probe only
  in ``ESTABLISHED`` and ``CLOSE_WAIT`` and stalled here.

``old_syn_after_wrap``
  A duplicate of the peer's SYN arrives in ``ESTABLISHED`` and again after the
  peer's FIN, and SYNs at ``RCV_NXT + 2**31`` and ``RCV_NXT - 2**31 + 1``
  arrive in ``ESTABLISHED``. Each draws an ACK and changes nothing. In the
  model the duplicate SYN arrived half the sequence space behind ``RCV_NXT``,
  where a first check that a SYN always lies behind ``RCV_NXT`` failed.

``ack_after_stale_sent``
  An ACK request is pending and the builder copies the ACK descriptor. While
  it builds, a data segment is accepted and applied. The builder's
  ``TX_SENT`` for the old ACK is applied. The engine must send a second ACK
  with the new ``RCV_NXT`` (fault 5).

``fin_overtaken_by_timeout``
  One segment is unacknowledged and the builder copies the FIN descriptor.
  The retransmit timeout is applied before the FIN's ``TX_SENT``. The FIN's
  ``TX_SENT`` must change nothing, and the engine must resend the segment and
  then the FIN (fault 6).

``timeout_after_reload``
  The peer's window is zero and the probe deadline is armed. The scan reads
  it in the cycle in which a window update is applied, the engine sends the
  waiting segment (a new deadline), and then the scan's ``TIMER_RTX`` is
  applied. ``SND_NXT`` and the retry count must not change (fault 7).

``segment_one_ahead``
  A segment at ``RCV_NXT + 1`` arrives while the region has room. Nothing is
  written, ``RX_WR_PTR`` stays, and an ACK for ``RCV_NXT`` is sent (fault 8).

``back_to_back_full_region``
  Two frames carry the same in-order segment back to back (a retransmission
  right behind the original) into a region with room for one. The second
  header is parsed in the cycle after the first ``RX_SEG`` was taken. The
  second must be rejected and acknowledged, and the unread data compared byte
  for byte (fault 9, review finding R1).

``out_of_order_in_window``
  The region has room for two segments and the second arrives first. Nothing
  is written, and after the first arrives the second is accepted on its
  retransmission (fault 1).

``full_region_retransmit``
  The region is full and unread, and the peer retransmits the next segment
  and then sends a zero-window probe. Both are rejected with ACKs showing a
  zero window, and the unread data is compared byte for byte (fault 2, review
  finding R1).

``lost_window_update``
  The peer's region fills, the engine still has data, and the peer's window
  update is lost. The engine must probe until the peer's answer opens the
  window, then finish the transfer (fault 3).

``rst_storm``
  Two closed sockets of two chips and one delayed data segment between them.
  Exactly one RST is sent, and it draws nothing (fault 4).

What the models leave out
-------------------------

- Timer values and the doubling of the timeout. Timers fire at any time while
  armed, so the models check every order of events but not that the backoff
  reaches ``7FFF`` ticks.
- Segment lifetimes. Each stream uses fewer numbers than the space, so old
  segments from an earlier lap of the space (which TCP leaves to the segment
  lifetime) are not modelled, and ``TIME_WAIT`` has no length.
- Segments longer than one byte, the MSS option, partial overlaps and a
  window of less than one MSS.
- A peer that queues out-of-order data or shrinks its window. The peer shares
  the engine's receive rules.
- Full streams in both directions at once. Each scenario sends two bytes one
  way and one byte the other, because two bytes both ways with the reordering
  channel ran past five minutes.
- Liveness with reordering. The progress scenarios carry one segment per
  direction, and the two-slot channel is checked for safety only.
- In the pipeline model, more than one socket, the socket-buffer arbiter's
  latency (the payload write is one step), the RST and ICMP responders, the
  parameter RAM, register reads other than the pointers, a host that writes
  a pointer out of range, the keepalive count, and a socket opened a second
  time, so a ``TX_SENT`` that outlives a close and a reopen is not checked.
- The pipeline model's liveness is weak. Every source may stay idle, so it
  only shows that no source can be stuck behind another for ever.
