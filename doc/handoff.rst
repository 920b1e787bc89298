Hand-off
========

The chip is handed over as the views of one routed database, the release
build's final database. ``make handoff`` reads that database, its GDS and the
flow's stitch report from ``FLOW_DIR`` and writes every view into
``HANDOFF_DIR`` (``build/handoff/`` by default). It never builds the layout.
A view follows the final database by its checksum, so an unchanged layout
gives the same views. The target fails, and says why, when the GDS or the
sign-off report of that layout is missing.

The small text views are also committed in ``handoff/``, so that the board
and test engineers can read them without a build. ``make handoff-text``
writes them and ``make handoff-update`` copies them into ``handoff/``.
Sign-off compares the committed copies with the built ones (its rebuilt
check), so ``make handoff-text`` must run on the layout before sign-off does.
The copies in the repository come from the build of 137a45f's content,
the layout of the mended RTL, and the build of 9641f25's content (limits
at every corner) wrote the same copies (``runs/rtl_defects.rst``). Every figure
below, however, comes from release 1.0.1's layout, the routed build of
7df72d5 that the clean builds of b8c0815, release 1.0 (8b7ed2c), e0b524e
and release 1.0.1 (65d44a0) repeat exactly, unless it names another run.
On the layout of the whole run of 7019af3 (limits at every corner),
``make handoff`` wrote every view from that run's build, the scan shift
simulation of the views passed, and ``make handoff-correlation`` held the
hand-off parasitics to that run's report: 36 slack figures within 0.5 ps
and 33 clock rows equal (``runs/rtl_defects.rst``, the whole run of
7019af3). The other figures of these notes have not yet been written again
for that layout.

Views
-----

=====================================  ===========================================  ==================
view                                   use                                          committed
=====================================  ===========================================  ==================
``meerkat_toe.gds``                    the merged, filled and sealed chip for       no
                                       tape-out
``meerkat_toe.lef``                    the chip's outline and bond pads for the     no
                                       package and board tools
``meerkat_toe.v``                      netlist for simulation and timing, without   no
                                       bond pads and fillers
``meerkat_toe_physical.v``             netlist with every physical cell and the     no
                                       supply pins, for layout checks
``meerkat_toe_CORNER.spef``            parasitics at each corner                    no
``meerkat_toe_CORNER.sdf``             delays at each corner for gate-level         no
                                       simulation
``meerkat_toe_MODE_CORNER.lib``        timing model of each mode and corner         no
``MODE.sdc``                           the constraints of each mode in one file     yes
``scan_chains.txt``                    the scan description for test                yes
``scan_order.txt``                     every cell of each chain in shift order      no
``pin_timing.txt``                     the pin data sheet                           yes
``clock_figures.txt``                  insertion and skew of every clock            no
``known_risks.txt``                    figures of the known risks                   no
``signoff_figures.txt``                power and static drop per rail, from the     no
                                       sign-off report of this layout
=====================================  ===========================================  ==================

The modes are ``mii``, ``rmii`` and ``scan_shift``, and the corners
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

Layout and its verdicts
-----------------------

The GDS is the flow's own, copied as it is. It holds the cells, pads, bond
pads, memories, the seal ring and the fill. Its DRC and LVS verdicts come
from the whole sign-off run of release 1.0.1, 65d44a0 (*Release 1.0.1: the
whole run and the release run of 65d44a0*, in the run records): the decks
ran 863 rules, the kit's extra rules among them with every set to its end,
and the density rules without a counted marker (840 Pad.fR notes inside
the pads, which the command does not count), and LVS compared 258,872
instances, 117,864 nets and 37 ports with no open, short or port fault.
``make handoff`` wrote every view on that run's build.

Netlists, parasitics and delays
-------------------------------

The parasitics are the final stage's own extraction (``meerkat_toe.spef`` in
the flow folder), which OpenROAD makes from the final DEF in a session of its
own with the kit's nominal rules and the cut resistance of the kit's
technology LEF (22 ohm a contact, 20 ohm a via on Via1 to Via4, 4 ohm on
TopVia1 and 2.2 ohm on TopVia2), exactly as sign-off extracts the same
layout. Below its header the file equals sign-off's typical one line for
line. The slow file scales every capacitance by 1.12 and the fast one by
0.88 through its ``*C_UNIT`` line, as sign-off does. The bond pads are left
out of the extraction, as sign-off leaves them out, because their pin on
every metal would add about 1.6 pF of false wire to each port net. The 33
port nets therefore end at the pad cell's pin with no resistance. Up to
release 1.0 the hand-off took a second extraction by the router, whose
figures differed from sign-off's (the core tree's skew read 0.602 ns
against sign-off's 0.587 ns).

``make handoff-correlation`` holds the hand-off parasitics to sign-off's.
It times every mode and corner on the hand-off SPEF and constraints and
compares the worst setup and hold slack, at registers and at outputs, with
the items of the sign-off report, and the insertion and skew of every clock
with the clock check on sign-off's own parasitics, each within 5 ps. On the
build of release 1.0.1 (and before it of release 1.0, the same final
database), all 36 slack figures and 33 clock rows agree within 0.5 ps,
against the report of its whole sign-off run; a copy of that report with one hold figure moved by
6 ps fails it.

Each SDF holds the delays of every arc with the board's drivers and loads and
no mode, so the clock muxes and the test muxes carry both inputs. The reset
and constant arcs are computed for the file too. The scan flops keep their
checks on the scan inputs, which a simulation of scan shift needs. A
functional simulation that stitches flops of different clock trees must turn
those checks off, since the chain links cross clock domains that no
functional path crosses.

The timing models leave out path exceptions with ``-to`` or ``-through``
and give every supply the core voltage of the corner. Each corner is written
in a session of its own, because one session with several corners mixes their
clock latencies.

Constraints
-----------

``MODE.sdc`` is the mode's file from ``constraints/`` with the files that it
reads written in place, comments included. Every exception keeps its written
reason beside it. These are the constraints that sign-off times with, and the
pin data sheet below is timed with them.

Scan
----

The scan description is traced in the final database from each ``scan_in``
pad through the scan inputs, the repair buffers on the shift path and the
lockup latches to the ``scan_out`` pad. The trace must give exactly the chains
of the flow's stitch report, and every scan flop must stand in one chain.
The shift simulation then runs the hand-off netlist with the lengths of the
description, at 25 MHz from the ``clk_sys`` pad, and must see each chain's
marker after exactly that many cycles with every pattern bit right. Both
checks were seen to fail once on a bad input (two flops swapped in a copy of
the stitch report, and a chain length one short).

Shift settings:

* ``clk_sys`` at 40 ns (25 MHz) drives every clock tree through the test
  muxes.
* ``test_mode`` is 1 throughout, ``rst_n`` and ``spi_cs_n`` are held at 1
  and the other functional inputs at 0.
* ``scan_en`` is raised at least one whole cycle ahead of the first shift
  edge and held through shift, because the falling-edge flops at the head of
  chain 0 first use it on a falling edge.
* ``scan_in`` and ``scan_en`` change no earlier than 0 ns and settle no later
  than 20 ns after the rising edge. ``scan_out`` is valid from 20 ns after
  the rising edge to the next one.

=====  ==============  ===============  ======  ======================  ==============
chain  scan in pad     scan out pad     flops   falling-edge flops      lockup
                                                at the head             latches
=====  ==============  ===============  ======  ======================  ==============
0      ``scan_in[0]``  ``scan_out[0]``  5,635   36                      6
1      ``scan_in[1]``  ``scan_out[1]``  5,635   0                       0
2      ``scan_in[2]``  ``scan_out[2]``  5,635   0                       0
3      ``scan_in[3]``  ``scan_out[3]``  5,636   0                       0
=====  ==============  ===============  ======  ======================  ==============

Chain 0 starts with the 36 falling-edge flops, those of the MAC clock mux
synchronisers and the SPI output launch, and goes on through the MAC and SPI
trees before it reaches the core tree. Its six lockup latches stand where the
chain changes tree between flops of one edge. The shift simulation of this
build passed on all four chains.

Pin data sheet
--------------

Each mode is timed at the slow and the fast corner on the final database
with the hand-off parasitics and constraints, one corner to a session. For
every port with an external delay the data sheet gives the budget of the
requirements, what the layout needs or delivers, and the margin between them:

* For an input, the setup before and the hold after the clock edge that the
  pin needs, against the window of the budget.
* For an output, the latest time after the clock edge at which the pin is
  valid, and the earliest at which it changes.

The layout's figure is the budget less the worst slack, so it holds the clock
uncertainty, the 5% derates and the board's driver and 10 pF load of the
constraints. A negative setup or hold means that the pin may settle after, or
change before, the clock edge. ``phy_rx_dv`` and ``spi_cs_n`` are timed
against the board copies of their pad clocks. ``rst_n`` and ``irq_n`` are
asynchronous and have no window. In ``scan_shift`` the functional outputs
carry the scan budget, but their paths are false, so the data sheet marks
them as not timed.

The worst of each interface over both corners:

==========  ==============================  =========  =======  =======  =======
mode        pins                            check      budget   layout   margin
                                                       ns       ns       ns
==========  ==============================  =========  =======  =======  =======
mii         ``phy_rx*`` in                  setup      10.00    1.63     8.37
mii         ``phy_rx*`` in                  hold       10.00    0.89     9.11
mii         ``phy_tx*`` out                 valid by   12.00    10.45    1.55
mii         ``phy_tx*`` out                 held for   2.00     3.23     1.23
rmii        ``phy_rx*`` in                  setup      4.00     1.15     2.85
rmii        ``phy_rx*`` in                  hold       2.00     0.98     1.02
rmii        ``phy_tx*`` out                 valid by   12.00    10.19    1.81
rmii        ``phy_tx*`` out                 held for   2.00     3.28     1.28
mii, rmii   ``spi_io``, ``spi_cs_n`` in     setup      5.00     3.16     1.84
mii, rmii   ``spi_io``, ``spi_cs_n`` in     hold       2.00     0.91     1.09
mii, rmii   ``spi_io`` out                  valid by   12.00    8.54     3.46
mii, rmii   ``spi_io`` out                  held for   0.00     1.89     1.89
scan_shift  ``scan_in``, ``scan_en`` in     setup      20.00    10.03    9.97
scan_shift  ``scan_in``, ``scan_en`` in     hold       0.00     -0.36    0.36
scan_shift  ``scan_out``                    valid by   20.00    10.20    9.80
scan_shift  ``scan_out``                    held for   0.00     3.08     3.08
==========  ==============================  =========  =======  =======  =======

Chain 0's ``scan_in`` now meets a rising-edge retime flop by its pad, so the
scan inputs have 9.9 ns of setup at slow where the falling-edge head left
0.19 ns at fast before. Every margin is positive on this layout. The tightest
are the scan inputs' hold at fast (0.36 ns), and the RMII and SPI input hold
at slow (1.02 and 1.09 ns).

Clock figures
-------------

Insertion counts from the pad edge to each sink's active edge, and skew is the
spread of the late arrivals, as the project's own clock check measures them.
The limits are 3.5 ns insertion, 0.6 ns skew on ``clk_sys`` and 0.5 ns on the
others.

==========  =======  ====================  ============================
mode        corner   ``clk_sys``           worst other clock
                     insertion, skew ns    insertion, skew ns
==========  =======  ====================  ============================
mii         slow     3.360, 0.587          2.782, 0.345 (``mii_txclk``)
mii         typ      2.233, 0.466          1.733, 0.216 (``mii_txclk``)
mii         fast     1.562, 0.371          1.141, 0.147 (``mii_txclk``)
rmii        slow     3.360, 0.587          2.787, 0.207 (``rmii_refclk``)
rmii        typ      2.233, 0.466          1.760, 0.156 (``rmii_refclk``)
rmii        fast     1.562, 0.371          1.167, 0.120 (``rmii_refclk``)
scan_shift  slow     3.360, 0.587          none, every sink is on ``clk_sys``
scan_shift  typ      2.233, 0.466
scan_shift  fast     1.562, 0.371
==========  =======  ====================  ============================

These are the figures of sign-off's own parasitics, which the hand-off now
carries. Every clock meets its limits in every mode and corner, and the core
tree in ``scan_shift`` lands with the others (*Runs*, scan tree).

The core tree's skew at slow, 0.587 ns, lies 13 ps under its 0.6 ns limit,
and is a risk for integration: a parasitic extraction that reads the vias
or the clock wires slightly heavier, as the router's own extraction did
(0.602 ns), takes it over the limit. It is listed with the known risks
below.

Power and static drop
---------------------

Power on the workload and the static drop of each rail come from sign-off,
which ``signoff_figures.txt`` copies from the report of a sign-off run on the
same layout. The view is written only when the report's DEF has the
checksum of the final database. The whole run at b8c0815, on this layout,
gave 85.75 mW on the workload (``mii``, typical corner) and a static drop of
0.481% on VDD and 0.393% on VSS, against 3% (*Runs*, whole sign-off run of
the closure layout).

Known risks
-----------

The first two risks are measured by a script that times the final database in
``mii`` at the slow corner with the hand-off parasitics and writes
``known_risks.txt``, so it runs again on the release layout. ``rmii`` gives
the same core paths.

Match to write address
~~~~~~~~~~~~~~~~~~~~~~

The 4-tuple match feeds the socket-buffer write address through the match's
stages and two address registers behind it. For each stage the table gives
the worst setup slack into its registers, the cells on that path between the
launching and the capturing register and how many of them are buffers,
inverters or delay cells, and the extent of the cells on the worst path into
each of its registers.

===============  =====  ========  ========  =========  =========================
stage            ends   slack ns  cells     repeaters  extent of cells, um
===============  =====  ========  ========  =========  =========================
compare          49     0.536     10        4          754 x 851
pick             27     1.132     22        17         1692 x 722
select           80     0.898     12        8          2150 x 790
address          49     2.542     8         3          586 x 495
realign address  12     2.387     19        7          327 x 439
queue address    24     1.893     20        10         195 x 639
===============  =====  ========  ========  =========  =========================

The worst path runs from the parser's ``src_ip[16]`` to
``u_match.exact_vec[0]`` with 0.536 ns to spare, through 10 cells that lie
within 460 x 435 um. The compare and select stages read every socket's
fields, whose flops spread over most of the core, so their cones reach across
it. The address stages sit together near the centre.

Grant to the socket-buffer macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter registers the granted request, a repeater stage beside it
carries it towards the two bands, and each slice registers it beside its
macro. For the 87 request bits:

=====================  =========  ===========  ==========  =============
nets                   repeaters  largest      wire, um    longest tree
                                  fan-out                  um
=====================  =========  ===========  ==========  =============
arbiter to repeater    2          1            7,571       384
repeater to slices     276        10           451,190     7,683
=====================  =========  ===========  ==========  =============

Repeaters are the buffers and inverter pairs that repair put on the nets.
The arbiter and repeater registers stand together in a block of 691 x 684 um,
from (1794, 1465) to (2484, 2149) um, north-east of the core's centre. The
worst slack from the arbiter to the repeater is 6.528 ns, and from the
repeater to the slices 2.840 ns, into a slice of ``bank4`` through 2
repeaters.

======  ======  ================  =========================  ==========  ==========
macro   orient  centre, um        distance from the          slack into  slack into
                                  repeater, um               slices, ns  macro, ns
======  ======  ================  =========================  ==========  ==========
bank0   R0      (1107.4, 2690.2)  1920.0                     3.091       4.878
bank1   R0      (2051.6, 2690.2)  975.8                      3.074       4.961
bank2   MX      (1107.4, 2378.8)  1608.7                     3.054       4.197
bank3   MX      (2051.6, 2378.8)  664.5                      3.083       5.106
bank4   R0      (1107.4, 773.7)   2136.3                     2.840       3.706
bank5   R0      (2051.6, 773.7)   1192.1                     2.913       5.858
bank6   MX      (1107.4, 462.3)   2447.6                     2.857       4.687
bank7   MX      (2051.6, 462.3)   1503.4                     2.869       4.905
======  ======  ================  =========================  ==========  ==========

The distance is Manhattan, from the centre of the repeater registers to the
macro's centre. The south band's west pair, the farthest, has the least
slack into its slices.

Core tree skew
~~~~~~~~~~~~~~

The core tree's skew at the slow corner is 0.587 ns in every mode, 13 ps
under its 0.6 ns limit (``clock_figures.txt``). The margin is smaller than
the spread between extractions: the router's own extraction of the same
layout read 0.602 ns. Any re-extraction at integration that differs from the
kit's nominal rules and the technology LEF's cut resistance should be
checked against this limit first.

Staging to socket buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The fourth risk is the number of core cycles from the last header word read
out of staging to the first payload word written into the socket buffer,
without contention, against at most 8. The parser asserts the bound, and the
top-level testbench measures it at the parser's ports on every received
segment with payload (``make bench`` binds the probe; sign-off's bench runs
without it). The largest count is 6 cycles in every run that measured a
segment (169 segments in ``workload`` and 109 in ``workload_rmii`` at
be761f7), and back-to-back minimum frames at line rate are absorbed by the
two staging buffers with no drop (120 frames on MII, 60 on RMII).
