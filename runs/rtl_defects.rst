Layout of the mended ARP, ICMP and SPI logic
============================================

Three defects of release 1.0.1 were mended in the RTL (d4474cd): ARP
requests for the local address were dropped while a reply waited for room
in the transmit ring, echo requests with IPv4 options were not answered,
and the SPI not-ready flag could clear after CS had fallen. The bench
runs that fail on release 1.0.1's RTL and pass on the mended one are
described in ``tb/README.rst`` (b60431a). Each build below ran the whole
flow (``make synth place final``) on 8 threads in ``build/``, and its
figures come from the flow's reports, whose final stage reads sign-off's
extraction, unless the row names another source.

=============  =========  =======  =========  =========  ========  ========  ===========
build          synthesis  place    groute     ECO        final     skew      hold cells
               cells      markers  setup      setup      setup     clk_sys   (own check)
=============  =========  =======  =========  =========  ========  ========  ===========
release 1.0.1  85,126     184      +0.197     -0.054     +0.064    0.587     1.930%
queue of 8     88,453     1,964    -0.322     -1.998     -1.848    not run   not run
slots          85,758     1,618    +0.442     +0.021     +0.157    0.740     1.996%
early leaves   85,758     1,618    +0.442     +0.099     +0.153    0.519     2.121%
=============  =========  =======  =========  =========  ========  ========  ===========

The release 1.0.1 row is a build of 00c2966 on this machine (7 threads),
whose final slack and hold (+0.064 and +0.056 ns) equal release 1.0.1's.
Place markers are the placement stage's trial global route, groute setup
the global route stage after its repair, ECO setup the ECO stage's own
figure after its repair. Skew is the spread of ``clk_sys`` late arrivals
at slow in ``mii``, over every sink, as the own clock check takes it.

ARP replies in flops
--------------------

The first mend queued the requests that wait for a reply, eight sender
addresses of 80 bits each in flops behind the one frame buffer of the ARP
region. Synthesis gave 3,327 cells more than release 1.0.1, the core grew
to keep 64% at sizing, and the placement came out otherwise: its trial
route had 1,964 congestion markers against 184, and the ECO stage left
setup at -1.998 ns. The final stage's worst path ran from the parser's
state into the socket array's read register through a NAND4 driving
0.194 pF over a detour::

    2.787  11.578 v _125625_/Y (sg13g2_nand4_1)
    0.762  12.340 v _125739_/X (sg13g2_or3_1)
          12.340   data arrival time
          -1.848   slack (VIOLATED)

The socket buffer has room for the frames themselves: an echo reply takes
at most 190 of the ICMP region's 240 words. The ARP unit now writes each
frame into the next of eight 6-word slots at ``FC8`` to ``FF7`` as soon as
its request is learned, and the builder takes the slots in order from
``arp_tx_base``. That costs 632 cells over release 1.0.1, and the next
build closed at +0.157 ns.

A capacitance miss under the pending row
----------------------------------------

Sign-off's electrical check on the slots build (``--only``) passed every
item but the nine of the listed ``spi_io`` row, which stayed open. Their
reports, however, named a fifth pin at slow in every mode, besides the four
pads::

    u_core.u_socket_array.g_socket[19].u_bank.state[397]$_DFF_PN0_/Q
                                     300.000000  307.036743   -7.036743 (VIOLATED)

The pending row covers whole items, so the miss would have passed as
open. The net had 0.196 pF of wire when the ECO last repaired loads and
0.257 pF at the end: the reroute of that repair's own edits had lengthened
it. The ECO now runs the load repair once more on the extraction of its
result, with 10% of each slew and capacitance limit in hand
(``flow/eco.tcl``, loads on the final wires).

Clock skew
----------

The own clock check failed on the slots build: ``clk_sys`` skew 0.740 ns
at slow in ``mii`` against 0.6. The ECO balances each tap by its latest
sink, and every tap met the aim, but a tap's leaves near its root stayed
early. The earliest were the socket buffer's read registers under the
north band on ``clk_tap_2_3`` at 2.664 ns, the latest socket 16's gated
tap at 3.403 ns, and 99% of the sinks lay between 2.719 and 3.214 ns.

The ECO now times every ``clk_sys`` sink on sign-off's extraction after the
last load repair, and puts delay ahead of each leaf buffer whose sinks all
arrive more than 0.5 ns before the latest one (``flow/eco.tcl``, early
clock leaves). With one ``sg13g2_dlygate4sd1_1`` on each of 219 leaves the
skew fell to 0.519 ns, but the hold-cell check counts every delay cell,
and it read 2.121% against 2%. The leaves therefore take ``sg13g2_buf_2``
buffers, one for each 0.1 ns that they are short.
