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
       reset ends. While it is set the whole transfer is ignored and returns
       not-ready, from logic that the core reset does not hold.
     - ``review_spi``: transfer that spans the end of a core reset.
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
