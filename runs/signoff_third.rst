Whole sign-off runs on the routed full-size layout
==================================================

``make signoff`` builds the chip from a clean checkout to the merged GDS and
then runs every sign-off check and the project's own checks. Three whole
runs were made in this round, each from its own clean clone on 8 cores (6
for the second), with the decks' extra rules left out, as a release run
does above 10,000 cells.

b72baa0: stopped
----------------

The first run stopped after 17 minutes, when the machine ran out of memory
while a separate run of the decks and other jobs shared it; its sign-off
process was killed after the power check, before gate simulation, the decks
and the record. Its figures are not used.

cdd0eae
-------

Every check ran (the build 25 minutes, sign-off 64 minutes, most of it
the extraction and comparison for LVS, then the own checks). The
verdict was ``SIGNOFF FAIL``, from rows of the pending list that nothing
failed under any more (``mutants``, ``lvs``, ``clocks``, ``record``); the
failing items were those listed::

    OPEN  electrical   10 of 28 items passed
        fail capacitance/mii/slow_1p08V_125C: 5 pins over; worst u_pad_spi_io0/pad 10.39 pF
        fail slew/mii/slow_1p08V_125C: 2 pins over; worst u_core.u_rxstage1.u_macro/A_DIN[15]
             0.6035 ns (at most 0.5952)
    OPEN  slack        55 of 57 items passed
        fail setup/mii/slow_1p08V_125C: -0.27432 ns, u_core.u_rx_parser.u_match.pick_onehot[0]
             to u_core.u_rx_parser.u_match.sel_rd_ptr[4]; 26 of 24014 endpoints miss, by 2.883 ns
    OPEN  drc          3 of 6 items passed
        fail rule/M3Fil.c: 80 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
             at (173.39, 2945.10) ... (and M4Fil.c, M5Fil.c, 80 each)
    figures: setup_slack_ns=-0.27432 hold_slack_ns=0.002585 power_mw=86.354
             cell_area_um2=2.4907e+06 core_area_um2=5.8502e+06 die_area_um2=9.9856e+06

LVS passed (every instance, net and port), and so did gate simulation of
both netlists, crossings, equivalence, routing, antennas, grid, drop, power,
coverage and the density rules. The DRC markers were fill pieces 0.40 um
from the slanted metal of the corner pads, whose sized outline cuts the
corners; the fill now keeps 1 um from slanted metal (9d0ac4c), and a
spacing script on the GDS found the 80 pieces a layer on this GDS and none
on the fixed one.

The own checks: hold cells 1.98%, utilisation 71.7%, TopMetal2 spacing
(none under 5 um, after the router's TopMetal2 band along the core ring),
four-state, scan shift and equivalence passed. The clock check failed in
mii and rmii as well (``clk_sys`` 4.04 ns at slow, 0.94 ns of skew), since
cdd0eae carried the scan restitch without the repair settings that came
with it (2013605, a367237). The mode-switch check stopped at compile: its
bench named two sink flops by the cells that an older netlist had; the
script now finds them in the netlist (13b9032, b2d460d). Run again on this
layout, it showed every pulse at least 9.29 ns and every frame delivered or
counted, and one setup violation at slow outside the synchronisers, at
``u_core.u_mac_rx.rx_stopped`` (16 ps), which failed it.

b2d460d: the last whole run
---------------------------

The layout of a367237 (``route_area`` in ``runs/route_members.rst``, the
same flow and the same result), with the fill of 9d0ac4c and the pending
list of that commit; the own checks ran with the mode-switch fix of
b2d460d. The build took 35 minutes, the GDS fill 8 and sign-off 65, most of
it LVS (3,896 s). The verdict::

    SIGNOFF FAIL meerkat_toe (not signed off): 26 passed; failed: drc;
        open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 2315 s
        fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least
             one line is wider than 2.5 um and the parallel run is more than 50.0 um is
             5.0 um' at (1456.28, 363.33), (1808.54, 363.33)
    OPEN  slack        55 of 57 items passed
        fail setup/mii/slow_1p08V_125C: -0.19647 ns, u_core.u_socket_array.u_descriptor.
             record_valid to u_core.u_socket_array.current[96]; 3 of 24014 endpoints miss,
             by 0.3729 ns in all (the same in rmii)
    OPEN  electrical   19 of 28 items passed
        fail capacitance/*: the four spi_io pad pins, 10.39 pF at slow (at most 10 pF)
    PASS  lvs          27 of 27 items passed
    PASS  clocks       24 of 24 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

==========================  ==============  ==============
figure                      cdd0eae         b2d460d
==========================  ==============  ==============
setup slack                 -0.274 ns       -0.196 ns
setup ends missing, TNS     26, -2.883 ns   3, -0.373 ns
hold slack                  +0.003 ns       +0.047 ns
clock latency               3.14 ns         2.86 ns
port skew                   0.68 ns         0.60 ns
static drop                 0.49%           0.49%
power                       86.4 mW         85.9 mW
cell area                   2,490,700 um2   2,465,249 um2
utilisation, routed         71.7%           71.3%
DRC markers                 240             2
LVS                         match           match
mutants, all and control    27/30, 20/20    27/30, 20/20
coverage, lines, branches   97.3%, 94.7%    97.3%, 94.7%
==========================  ==============  ==============

The two DRC markers are signal wires (``net36155`` and ``net41951``) on
TopMetal2 at y = 366 um, just inside the core's south edge, 3.3 um from the
ring over 300 and 390 um. They are already in the main route. The band of
lower TopMetal2 capacity along the ring (cdd0eae) did not keep them away: a
band reaching 15 um into the core gave a detailed route identical to the
last wire (57cef68, reverted in c918935), since the global router takes a
region's capacity as a cost, not a bar. A routing blockage on TopMetal2
along the ring, cut round the supply straps, is the next fix.

Setup misses on three ends of the socket compare into
``u_socket_array.current``: each socket's select reaches a few hundred
flops spread over the core, and repair builds those nets as chains of small
buffers (``runs/route_members.rst``). A register stage between the socket
index and the 24-way select would close it; that is an RTL change after the
freeze that this round did not make.

The own checks of ``make signoff`` on this layout (``build/checks``):

=====================  ======  =============================================
check                  result  figure
=====================  ======  =============================================
clock trees            fail    every clock passes in mii and rmii at every
                               corner (clk_sys 3.263 ns and 0.520 ns at
                               slow); in scan_shift at slow clk_sys reaches
                               3.583 ns and 0.840 ns at scan_lockup_0_1
clock-pin slew         pass
hold cells             pass    1.819% of the cell area
utilisation            pass    71.25% of a 5.850 mm2 core
TopMetal2 spacing      fail    the two wires of the DRC markers, 3.34 um
                               from the ring over 394 and 305 um
four-state             pass
scan shift             pass    four chains, their exact lengths
mode switch            fail    pulses at least 9.293 ns (slow) and 9.704 ns
                               (fast); 33 frames sent, 26 received, 7 in
                               flight dropped and counted; 3 setup
                               violations at slow, see below
equivalence            pass    the routed netlist against the RTL
=====================  ======  =============================================

The mode-switch violations are three setup checks of 8 to 22 ps at the
slow corner in the MAC receive data path (``u_mac_rx.stg_wdata[10]``,
``stg_wdata[11]`` and ``word_acc[29]``) at 322.95 us, inside the first
switch while the old interface was still on the line and about 2 us before
the receive mux handed over. No other flop failed a check then, every byte
of the other frames arrived, and the fast corner has none. The layout of
cdd0eae showed one at the same instant on ``u_mac_rx.rx_stopped``. The cause
is not yet found: a path from the PHY input flops, whose own violations the
check accepts in that window, or a clock edge of the handover, are the first
suspects.
