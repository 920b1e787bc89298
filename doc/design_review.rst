Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it, one kind of fault each (ordinary operation; limits, errors and mode
changes; budgets; no set focus). A second reading of the plan against the
requirements added cases S1 to S5. Each finding below was checked against the
kit's Liberty and LEF before the plan was changed, and each names the bench run
or layout run that covers it. Bench runs are ``+test=NAME`` runs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A retransmitted duplicate or a zero-window probe reaches a socket whose
       receive region is nearly full. Payload written speculatively from the
       write pointer wraps over unread data, although the segment is then
       rejected.
     - high
     - The parser accepts or rejects before the first payload write (sequence
       equal to ``rcv_nxt``, length fits the free space). A rejected segment
       writes nothing; only the pointer move waits for the checksum.
     - ``review_rx``: duplicate and zero-window probe into a region with one
       byte free, unread data compared byte for byte. Murphi pipeline model.
   * - R2
     - An SCLK-clocked reset synchroniser holds the SPI logic in reset for the
       first two SCLK edges after ``rst_n``, so a quad command byte is lost.
     - high
     - No SCLK reset synchroniser. The shift logic is reset while CS is high or
       the core is in reset and released by the CS fall. The interface
       specification gives the minimum CS-high time after ``rst_n``.
     - ``review_spi``: access in the first allowed cycle after ``rst_n`` and
       after a core reset, quad, 33 MHz.
   * - R3
     - CS rises 15 ns after the last SCLK of a 4-byte write, before the core
       takes the word. If CS high cleared the hand-off register, the write
       would be lost.
     - high
     - Hand-off registers and toggles are reset by the core reset only. Each
       completed byte group crosses on the SCLK edge that completes it, with
       its byte mask.
     - ``review_spi``: writes of 1 to 9 bytes with CS raised at the earliest
       legal time; a 1,460-byte payload ending mid-word.
   * - R4
     - A read aborted during prefetch leaves a word in the access pipeline that
       becomes the first word of the next read.
     - medium
     - Prefetches carry a transaction tag that changes at each CS fall; stale
       returns are discarded.
     - ``review_spi``: back-to-back reads with CS raised during the dummy
       cycles and mid-word, to different sockets.
   * - R5
     - Socket 0 is established on port 80 and socket 1 listens on port 80. A
       priority encoder routes socket 0's data to the listener, which resets the
       connection.
     - medium
     - Two match vectors, exact and listening. Exact wins; otherwise a SYN goes
       to the lowest listener. The host cannot open a duplicate 4-tuple.
     - ``review_rx``: two clients on one server port with a listener kept open,
       both carrying data.
   * - R6
     - Falling-edge slices beside the SRAMs arrive about 3.65 ns after the pad
       (cap 3.5 ns) and see about 0.65 ns of skew (limit 0.6 ns).
     - high
     - Rising-edge slices on the macro's clock leaf, one delay cell per driven
       net for hold.
     - Own insertion, skew and hold-buffer scripts on the routed database in
       every mode and corner.
   * - R7
     - In ``scan_shift`` all trees run from the ``clk_sys`` pad. The MAC and SPI
       trees and the mux synchronisers land 0.8 to 1.8 ns ahead of the core
       tree.
     - high
     - A scan-only delay branch of about 0.7 to 1 ns from the ``clk_sys`` pad
       to the four test muxes, and a delayed leaf for the mux synchronisers.
     - Own skew script in ``scan_shift``; sign-off clocks check in
       ``scan_shift``.
   * - R8
     - The pad delays the falling edge about 0.55 ns more than the rising one,
       so a 50% reference leaves a low phase of about 9.3 ns at the mux output.
       Any further asymmetry breaks the 9 ns limit in steady RMII.
     - medium
     - No asymmetric cell between pad and mux output; 9 ns minimum pulse width
       on each mux output in the SDC; reference duty and edge rate in the
       integration notes.
     - Sign-off pulse-width slack in ``mii`` and ``rmii`` at every corner; the
       mode-switch netlist simulation.
   * - R9
     - A host read queues in a socket's channel behind up to 183 payload writes,
       so the first word is late when the dummy cycles end.
     - medium
     - The host has its own requester, so it waits at most one round of
       ``SOCKETS`` + 4 cycles. The dummy cycles follow from that bound.
     - ``review_spi``: host read of socket k while a maximum segment for
       socket k is written, at 33 MHz.
   * - R10
     - ``spi_io`` needs a bidirectional pad whose tables stop at 10 pF; with its
       own 0.37 pF it sees 10.37 pF.
     - high
     - ``sg13g2_IOPadInOut30mA``; no kit pad avoids it. If the electrical check
       fails on the four pins, the item stays listed with its figure.
     - First sign-off electrical run.
   * - R11
     - A placement-ordered chain puts a falling-edge flop between two
       rising-edge flops; it adds no shift stage and cannot be set or observed.
     - medium
     - Falling-edge flops stand at the head of each chain.
     - Scan shift simulation through every chain, checking length and
       contents.
   * - S1
     - An unmatched RST is answered with a RST, so two such chips exchange RSTs
       without end.
     - high
     - A received segment with RST set never draws a reply from the RST
       responder, whether it matches no socket or only a listener.
     - ``review_rx``: unmatched RST draws nothing; back-to-back bench of two
       chips, ``make test-pair``.
   * - S2
     - The host resets the core engine, then polls. CS falls while the core is
       still in reset and the bit counter starts mid-transfer, so two address
       nibbles are decoded as a command.
     - high
     - A flag set by the core reset and cleared only by a CS-high after that
       reset ends, seen at the pin as well as through the synchroniser. While
       it is set the whole transfer is ignored and returns not-ready, from
       logic that the core reset does not hold.
     - ``review_spi``: transfer that spans the end of a core reset, and the
       fall of CS swept across that end.
   * - S3
     - A mode change resets the receive handshake while the parser still owns a
       buffer; the stale release then advances the new handshake.
     - high
     - Before the switch the MAC stops and counts a partial frame, the parser
       drains both buffers, and both halves of the crossing reset together. A
       MAC receive reset alone aborts and counts every staged frame.
     - ``mode_switch`` and ``resets``: long frames staged at the switch and at a
       MAC receive reset.
   * - S4
     - A core-engine reset alone leaves the MAC halves of the crossings with old
       pointers, so stale ring data is sent with a valid FCS.
     - high
     - A core-engine reset also resets both MAC domains and both halves of
       every crossing; a frame in progress is aborted.
     - ``resets``: core reset with a non-empty history of ring pointers.
   * - S5
     - A lost window update after a zero window stalls a sending socket, since
       no timer runs with nothing unacknowledged.
     - medium
     - The retransmit timer, with its backoff, also runs when data waits,
       nothing is unacknowledged and the peer window is zero. Expiry sends a
       window probe.
     - ``retransmit``: window update dropped. Murphi message model.

The review found these sound, and nothing was changed for them: macro and pad
counts against the floorplan, the 840-cycle line rate, staging capacity for a
maximum frame followed by minimum frames, the staging-to-socket-buffer count of
seven cycles against eight, SRAM read capture, transmit clock-to-out, RMII and
SPI input hold with a short tree and one delay cell a pin, and static IR drop.
The SRAMs' enable setup is positive (0.3 to 0.97 ns), not negative as first
written, and still fits the cycle.

Review of later changes
-----------------------

The changes made to the architecture during implementation were reviewed in the
same way, against the requirements and the current *Meerkat-TOE
specification*, *Unit interfaces* and *Meerkat-TOE interface*. They are the
shared update engine of the socket array with its descriptor banks, the drain
of the transmit ring before an interface switch, the early reset of the
crossing halves with the line watcher on ``phy_rx_dv``, the single-cell
test-mode reset bypasses, and the start of the retransmit timer at the ring
write. Cases were worked cycle by cycle at 24 sockets and at 10 and 100 Mb/s.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 38 10

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - One socket sends a long stream and nothing else asks for the builder.
       Its ``TX_SENT`` is accepted in cycle T and its state changes at T+2, but
       the descriptor is rebuilt over the next three stages and still shows
       the segment just sent, while the builder may take the socket again from
       T+2. The segment is then written twice, the socket ignores the second
       ``TX_SENT``, and the copy leaves on the line and counts in
       ``TX_FRAMES``. After an accepted RST or an ABORT a stale data segment
       can leave from a closed socket in the same way.
     - high
     - None needed: ``sock_tx_req`` is already low from the state change
       until the descriptor is rebuilt, and the builder copies a socket only
       in a cycle in which its request is high, so no copy is older than the
       state. *Unit interfaces* now gives the rule and its cycles.
     - ``socket_array_tb`` 64 KB stream with the builder back at T+2;
       ``tx_builder_tb`` withdrawn request
   * - L2
     - A socket sends and receives at once. An ``RX_SEG`` that accepts 1,460
       bytes into a 2 KB receive region moves ``sock_rcv_nxt`` at T+2, while
       the descriptor's window shows the old free space for three more stages.
       A frame taken by the builder in that gap acknowledges the new data and
       advertises the old window, 1,460 bytes past the free space. The peer's
       next segments do not fit and are rejected, and the next ACK shrinks the
       window.
     - medium
     - None needed, as for L1: the acknowledgement number and the window are
       copied in one cycle in which the request is high, so both come from
       the same update.
     - ``socket_array_tb`` two-way transfer, right edge checked on every
       segment
   * - L3
     - With views changing two cycles after acceptance, the engine has one
       cycle from the state register to the banks. An ``RX_SEG`` that
       acknowledges data needs ``ack - snd_una`` and ``snd_nxt - ack`` on 32
       bits (about 8 levels, side by side), ``TX_ACK_PTR`` plus the 16-bit
       difference (about 6 levels), the selection by state and compare (2 to
       3 levels) and the broadcast to 24 banks (2 to 3 buffer levels). That is
       about 19 levels against the 12 to 15 that fit 8 ns at the slow corner.
     - medium
     - Open. Synthesis at 24 sockets confirms the depth and shows deeper
       paths than the pointer update: from the state read register through
       the check of an ``RX_RD_PTR`` write into the bank's ACK request is 36
       cells, 3.0 ns short of 8 ns (2.6 ns before L4 and L12) with ideal
       clocks and wires by fan-out before repair, and the retransmit deadline
       misses by 2.2 ns. The cure
       is an engine stage, with the host pointer checks and the timer operands
       formed in the grant cycle as the segment checks are. That moves the
       view latency and every wait by one cycle, and is not made yet.
     - ``make synth``, ``units.txt`` of the socket array
   * - L4
     - The table of concurrent requests in *Meerkat-TOE interface* applies
       events for one socket that meet one a cycle. A source now waits while
       its socket is being updated, so five events for one socket taken from
       cycle T are applied at T+2, T+4, T+6, T+8 and T+10. A testbench written
       from the table flags correct behaviour.
     - low
     - Table corrected to one event every five cycles for one socket. The
       segment was also taken last, because its checks take a cycle, so a
       host command could overtake it. The arbiter now holds the other
       sources for a socket while a segment for it waits.
     - ``socket_array_tb`` five sources in one cycle
   * - L5
     - One ``CONTROL`` write changes ``phy_mode`` and clears ``speed_10``
       while the ring holds a 1,514-byte frame at 10 Mb/s. The frame takes
       1,538 byte times (153,800 core cycles) to leave at the old speed, but a
       wait that takes its limit from the written speed ends after 65,536
       cycles, and the MAC transmit reset cuts the frame on the line. The
       interface does not say which speed sets the limit. It also calls
       524,288 cycles about twice the drain of a full ring, but 42 frames of
       42 bytes take 352,800 cycles, so the margin is 1.5 times.
     - medium
     - None needed: the wait takes the speed of the running interface, which
       changes only while both MAC domains are held, so the write above waits
       524,288 cycles. *Meerkat-TOE interface* now says so and gives the worst
       drain, 352,800 cycles, a margin of 1.5 times.
     - ``mode_ctrl_tb`` write of ``phy_mode`` and ``speed_10`` behind a
       352,800-cycle ring; dead-clock case
   * - L6
     - The host writes ``phy_mode`` again while ``STATUS[1]`` is set, for
       example MII and then RMII 1 ms apart during a 10 Mb/s drain. The drain
       alone can now last 2.8 ms, so the case is easy to reach, and no outcome
       is given for it although both requests meet on one register.
     - low
     - None needed: the sequence keeps its target, and a write during a
       switch is taken when it ends, starting a second switch if ``phy_mode``
       differs from the applied interface. *Meerkat-TOE interface* now states
       it.
     - ``mode_ctrl_tb`` two writes during one drain
   * - L7
     - *Unit interfaces* says that ``core_rst_n`` resets every ``clk_sys``
       unit, and ``mode_ctrl`` is one, although it times the core-engine reset
       and runs the line watcher and the switch sequence. Read so, the watcher
       is held for the 248 cycles of ``core_rst_n``, and a frame whose carrier
       rises 1 us into the reset is neither received nor counted. A core-engine
       reset during a switch would also clear the sequence and the applied
       interface while ``phy_mode`` survives, so no interface runs afterwards.
     - medium
     - None needed: ``mode_ctrl`` already runs on ``rst_n`` alone, so its
       watcher counts through a core reset and a switch completes. Both
       documents now say so.
     - ``rx_hold_tb`` carrier across a core reset; ``mode_ctrl_tb`` core
       reset in every step of a switch
   * - L8
     - At 10 Mb/s MII the stop request reaches ``mac_rx`` through its
       synchroniser two or three receive clock edges (800 to 1,200 ns) after
       ``mode_ctrl`` issues it, while the watcher sees the pin within 24 ns. If
       the watcher counts from the request, a carrier that rises in between is
       counted twice, by ``mac_rx`` as the frame it cut and by the watcher. If
       it counts from the acknowledgement, a carrier that rises after the
       MAC's last sample and before the acknowledgement is counted by neither,
       and the interface lists no such inexact case for a switch.
     - medium
     - The watcher counts from the request and a cut frame counts only when
       the watcher has not, so MII at 10 Mb/s counts once. The case held for
       RMII at 10 Mb/s: between ``mac_rx``'s samples, one in ten reference
       cycles, the stop overtook a carrier that rose up to 190 ns before the
       request, which then counted nowhere. ``mac_rx`` now refuses a new frame
       only on a stop seen at its previous sample.
     - ``rx_hold_tb`` stop sweeps in 8 ns steps, MII and RMII at 10 and
       100 Mb/s
   * - L9
     - At a core-engine reset with both staging buffers held and a frame on
       the line, the parser's two drop pulses and the watcher's count for the
       carrier fall within the first of the 8 cycles before ``core_rst_n``,
       and all go to ``RX_RESET_DROPS``. At a switch, the cut-frame toggle of ``mac_rx`` and
       the watcher can meet on ``RX_SWITCH_DROPS`` in the same way. No
       document says that a counter adds more than one a cycle, and one that
       does not loses counts.
     - low
     - None needed: ``RX_RESET_DROPS`` adds both pulses of a cycle, the parser
       sends its drops one a cycle, and ``mode_ctrl`` raises at most one drop
       pulse a cycle. *Unit interfaces* now says so.
     - ``host_port_tb`` reset of three frames adds exactly 3; ``mode_ctrl_tb``
       one drop pulse a cycle
   * - L10
     - After 504 ns of quiet line the release of ``mac_rx`` still passes its
       reset synchroniser, two receive clock edges (up to 800 ns at 10 Mb/s
       MII). A carrier that rises in that gap is not counted, so the frame is
       received whole only if ``mac_rx``, once released, takes a frame whose
       ``phy_rx_dv`` is already up and looks for the SFD. *Unit interfaces*
       does not state that, and a MAC that first waits for ``phy_rx_dv`` low
       loses the frame without a count.
     - low
     - None needed: once it sees ``rx_stop`` low, ``mac_rx`` takes a frame
       whose carrier is already up and looks for its SFD. *Unit interfaces*
       now states it.
     - ``rx_hold_tb`` release sweeps, MII and RMII at 10 Mb/s
   * - L11
     - The retransmit timer now also times the ring ahead of the segment. A
       58-byte SYN (16 words) written behind 41 frames of 42 bytes waits 3,444
       byte times, 2.76 ms at 10 Mb/s and 276 us at 100 Mb/s, and a deadline
       can pass up to one tick early. At the default 1 ms tick a retransmit
       field of 3 ticks or less then expires at 10 Mb/s before the SYN has
       left, as does a field under about 36 ticks with an 8 us testbench tick
       at 100 Mb/s, and each such expiry resends, doubles the timeout and
       spends a retry. No lower bound for the field is given.
     - low
     - Documented: *Meerkat-TOE interface* gives the least retransmit field,
       a full ring at the running speed plus one tick (4 ticks at 10 Mb/s and
       2 at 100 Mb/s at the default tick). The RTL is unchanged.
     - ``socket_array_tb`` deadline against the tick phase; the top-level
       run at 10 Mb/s behind a full ring is not yet written
   * - L12
     - Deadlines count as expired when ``tick_now - deadline`` is below
       ``2**15``, so one armed 2**15 ticks or more ahead has expired at once,
       yet the ``TIMERS`` fields take any 16-bit value. A keepalive interval of
       45,000 ticks (45 s at the default tick) is armed already expired, so the
       socket counts a keepalive at each scan visit, passes the retry limit
       within microseconds, sends RST and closes with ``TIMEOUT`` while the
       peer is alive. A retransmit field above 8,192 ticks gives a TIME_WAIT
       of four timeouts that ends at once.
     - medium
     - The engine now limits the keepalive interval to ``7FFF`` ticks, as it
       already limited the retransmit timeouts and ``TIME_WAIT``, and
       *Meerkat-TOE interface* states the limit.
     - ``socket_array_tb`` keepalive interval 45,000 and retransmit field
       12,000

The review found these sound, and nothing needs to change for them. The event
bus carries about one ``RX_SEG`` and one ``TX_SENT`` per 840-cycle frame pair
and at most two host events per 60-cycle host line, well under 5% of its cycles
at 24 sockets. The parser waits at most one cycle for its socket, the builder
four, and the ARP unit, the host and the timer scan a few more, well inside
the 60 ns between host bytes. The descriptor rebuild holds one socket a stage,
so updates one a cycle never meet in it. The scan returns to a socket no sooner
than 8 cycles later and a stale deadline is discarded, so no timer event is
applied twice. ``mac_tx`` moves ``rd_gray`` only after the FCS and the gap, so
the drain cuts no frame, and its worst case at 100 Mb/s (35,280 cycles) fits
the 65,536 limit. The 8 cycles before ``core_rst_n`` cover the parser's at most
two drop pulses and its offered event, which has the highest priority. The 256-cycle lengths of
the crossing halves and MAC domains cover five 400 ns periods. The 504 ns quiet
time lies above the 200 ns low phase of the RMII end-of-frame toggle at 10 Mb/s
and below the 960 ns gap at 100 Mb/s. A single mux cell whose select is a
static pin, fixed by case analysis in each mode, cannot pass a glitch from
either input.
