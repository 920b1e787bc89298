Memory read registers, scan chains by tree member, repair weights
================================================================

These runs start from 0c2e18f with a new synthesis of the RTL of that
commit (84,633 cells, 22,541 flops), since the netlist of ``route_leaves``
was older. Every layout was judged by sign-off (``--only
slack,clocks,parasitics,electrical``) and by the hold-cell script on the
routed DEF. The flow ran on 8 threads.

==================  =======  ========  ========  ======  =======  ==========  ===========
run                 commit   setup     TNS       ends    hold     hold cells  shift setup
==================  =======  ========  ========  ======  =======  ==========  ===========
route_head          0c2e18f  -0.142    -2.314    64      -0.028   2.45% (a)   +0.001
route_arrival       (b)      not run   not run   n/a     n/a      5,644 cells n/a
route_eco_stitch    (c)      not run   not run   n/a     n/a      5,424 cells n/a
route_members       c06cfdc  -0.274    -2.883    26      +0.003   1.98%       +0.241
route_area          a367237  -0.196    -0.373    3       +0.047   1.82%       +0.189
==================  =======  ========  ========  ======  =======  ==========  ===========

Setup and hold are sign-off's worst slack in ns over all modes and
corners, TNS and ends those of the worst setup item, and shift setup the
``scan_shift`` setup slack at the fast corner. (a) counted from the routed
database, 5,828 cells and 61,000 um2, as the script counts them; (b) and
(c) are the two chain orders by clock arrival described below, read on the
flow's own timing only. ``route_area`` is ``route_members`` with the
repair weight set in ``tools/flow.mk``; it ran first from the stage
scripts before their commit and then from an empty build folder on
a367237, with the same figures to the last digit, in 659 s for synthesis
and the flow on 8 threads. Every clock item of sign-off passed on
``route_head``, ``route_members`` and ``route_area``; electrical failed on
the ``spi_io`` pads (R10) throughout, and on ``route_head`` and
``route_members`` also on one or two staging-memory ``A_DIN`` pins
(0.60 ns against 0.595 ns at slow).

Memory read registers
---------------------

On ``route_head`` the worst ends were memory reads::

    fail setup/rmii/slow_1p08V_125C: -0.14226 ns (at least 0),
         u_core.u_rxstage0.u_macro/B_DOUT[15] to u_core.u_rx_parser.u_fetch.read_data0[15]$_DFF_P_/D;
         64 of 24014 endpoints miss, by 2.314 ns in all

The staging memory's clock-to-output is 6.9 ns at slow, so the read
register has about half a ns left for its wire. Timed placement runs with
ideal clocks and saw that half ns as enough, and left the registers far
from their pins, where a ``buf_2`` drove 132 fF. Their memory clock leaf
stands beside the nearest slice leaf, so it came late as well.

Placement now puts every register that takes a memory output on D under
its pin, in the first rows outside the halo, and keeps it there through
the timed placement (640 registers). Distance from the pin to the read
register in um:

==============  ====================  ====================
memory          route_head            route_members
==============  ====================  ====================
rxstage0        255 (max 359)         21 (max 30)
params          230 (max 615)         21 (max 63)
bank1           146 (max 899)         20 (max 42)
bank3           46 (max 1,002)        23 (max 38)
other banks     44 to 83 (max 341)    19 to 25 (max 88)
==============  ====================  ====================

The transmit staging memory's read side (MAC clock) reaches its registers
through logic and is left as it was. The repair at global route then ends
at -0.038 ns and a TNS of -0.04 ns, against -0.578 ns and -31.0 ns on
``route_head``; no memory read path misses at sign-off since.

Hold cells on shift paths
-------------------------

On ``route_head`` 3,415 of the 5,828 hold cells stood on shift paths (Q
to the next SCD). We timed every shift link at the fast corner and sorted
the links by where the launch and capture clocks part:

===================================  ======  ================
link                                 links   with hold cells
===================================  ======  ================
both flops on one leaf               7,168   0
one tree member (tap), other leaf    4,859   1
one tree, another tap                265     6
two trees (core, gated, MAC, SPI)    10,206  2,936
===================================  ======  ================

(measured on ``route_eco_stitch``). Inside one tree the common path removes the early and late spread, so a
link misses only where its capture clock is far later; between trees the
paths part at the trunk and the gates, the derates work on 0.5 to 1 ns of
separate tree, and a link misses about one time in three, more where the
capture clock is later. The order of the clock arrivals inside a tree
does not matter.

Two orders by arrival came first and were not kept:

* ``route_arrival`` ordered each run by late arrival at the fast corner
  on placement's wires, tile by tile. The links with a later capture
  clock fell from 4,640 to 451 at that stage, but the cells of the hold
  repair only from 5,782 to 5,644: the balance on the routed wires moves
  the tree members against each other, and 4,325 of the 4,529 late links
  of the routed layout ran between members.
* ``route_eco_stitch`` did the same in the ECO, after the routed balance.
  The hold repair still set 5,424 cells (the links between trees still
  missed), and rerouting 27,140 nets left the router with 1,248 to 1,460
  markers after four calls; the final stage's extraction refuses such a
  layout.

The stitch after the tree now keeps each run of one source and edge, and
orders it through the tap squares, one tree member after the other, each
by nearest neighbour. On the placement of ``route_members``:

=============================  ============  ============
figure                         before        after
=============================  ============  ============
links between members          13,311        805
length of the links            867 mm        1,067 mm
=============================  ============  ============

The chain count, the lengths and the report format stay, and the scan
shift simulation passes on the routed netlist of ``route_members``::

    SCAN chain 2 length 5635 expected 5635, 0 of 257 pattern bits wrong, 0 unknown
    SCAN chain 3 length 5636 expected 5636, 0 of 257 pattern bits wrong, 0 unknown
    PASS scan_shift

The shift-path hold cells fell from 3,415 to 1,010, and sign-off's hold
passed in every mode. The memory input cells rose from 1,677 to 2,278,
since the memory clock leaf now sits by the read registers' leaf; they are
now the largest share (28,000 um2, 1.1% of the cell area). Sign-off reads
their hold up to 0.07 ns below the flow's, so the 0.1 ns of extra margin at
the memories' clock pins stays.

Repair weights
--------------

Each setup repair after the tree stopped with misses left and free room
of more than half the cell area: the router weighs each step's gain in
period against its area, and in the ECO of ``route_members`` it resized
29 cells and left -0.667 ns. Its weight of period against area is now set
where area counts for little (``tools/flow.mk``). On the same placement and chains, ``route_area`` left
3 ends missing at sign-off instead of 26, with 2,465,249 um2 of cells
against 2,490,699 um2, and fewer hold cells.

Two further changes were tried on the routed layout of ``route_members``
and not kept: the wide data nets (over 64 ends) built again as bisection
trees before the repair after the tree, which the repair took apart again
(5,017 buffers removed and 5,707 set in), and a larger size for every size
1 or 2 cell on a missing path whose stage took over 0.3 ns, which left the
worst slack of the ECO at -0.728 ns against -0.667 ns.

Checks of route_area
--------------------

On the routed layout of a367237 (the second ``route_area`` run) we also
ran the project's own checks and equivalence:

=======================  =====================================================
check                    result
=======================  =====================================================
hold cells               pass, 1.819% (3,747 cells, 44,832 um2)
scan shift simulation    pass, four chains at their lengths, no wrong bit
equivalence              proved on the routed netlist
clock trees, mii, rmii   pass at every corner, core skew 0.520 ns at slow
clock trees, scan_shift  fail at slow: 3.583 ns at ``scan_lockup_0_1``,
                         skew 0.840 ns; pass at typical and fast
=======================  =====================================================

The late sinks in ``scan_shift`` at slow are the falling-edge flops of the
MAC clock muxes' synchronisers and the lockup latches on their leaves
(3.46 to 3.58 ns), behind ten delay buffers that the balance gave those
leaves in the flow mode. The check on ``route_head``, run again from
0c2e18f and timed on the flow's own extraction, fails the same way
(3.551 ns at ``scan_lockup_0_1``, skew 0.915 ns), while ``route_leaves``,
on the older netlist, had 3.319 ns; the new synthesis brought it, not the
changes here.

What stays open
---------------

* Setup at slow on the socket compare and select paths (``current``,
  ``current_state``, ``current_window_limit``, the parser's
  ``sel_rd_ptr`` and ``sel_wr_ptr``), -0.196 ns on ``route_area``. Their
  ends move from run to run; each path takes a socket's select or enable
  from one register to a few hundred ends spread over the whole core,
  since every socket's state flops lie in bit slices across it, and
  repair builds those nets as chains of 15 to 20 small buffers. The
  physical changes above leave 0.2 to 0.3 ns; a register stage between the
  socket index and the 24-way select of ``current`` would end it.
* The shift setup into the head of chain 0 passes (+0.189 ns) on stronger
  repeaters from the ``scan_in[0]`` pad and a later scan branch, both
  chosen by repair and balance, not by a rule of the flow.
* Sign-off's hold margin at the fast corner is small (+0.003 ns on
  ``route_members``, +0.047 ns on ``route_area``).
* The clock insertion and core skew in ``scan_shift`` at slow on the mux
  synchronisers' falling-edge leaves (above). Pulling the west scan arm
  earlier would take those leaves under 3.5 ns, but also the clock of the
  head of chain 0, whose ``scan_in`` setup it would cut to about 0.03 ns.
