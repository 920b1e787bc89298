Band gaps, staging inset and PHY pad order
==========================================

A trial global route of the first placement (``place_first``), with the
layer adjustments that the routing stage will start from (0.65 on Metal2,
0.5 on Metal3, 0.15 above), found 307 gcell edges over their adjusted
capacity, most of them upright, in two spots:

- at the west end of RX0 (x 300 to 450 um, y 1,950 to 2,250 um), where
  the receive pads' wires ran down between the pad ring and the memory,
  which stood against the core edge, to reach the receive MAC's channel;
- in the 100 um gap between the two banks of the north band's rows, the
  only way from the core's middle into the north access channel.

No edge was over its full capacity, so the router would have finished,
but both spots sit on paths that the plan times closely: the PHY inputs
and the socket buffer's request and read data.

Fix
---

We moved the PHY pads so that the transmit group faces the transmit MAC
under the staging column and the receive group the channel between RX0
and RX1, widened the band gaps to 160 um, and set the staging column 40 um
off the west edge as a corridor for the pads' wires. The trial route is
now part of the placement reports (``3_place_congestion.rpt``).

Each step on the tree of d56a20d, then the commit that made it the flow:

==============================  =========  ==============  ==========================
layout                          edges      tracks over     worst 150 um square
==============================  =========  ==============  ==========================
place_first                     307        340             43, west end of RX0
pads by MAC                     784        1,463           158, north band gap
pads by MAC, gaps of 160 um     316        396             76, west end of RX0
and the 40 um inset             142        152             21, north band gap
c193924, RTL of that commit     131        149             27, foot of the north band gap
==============================  =========  ==============  ==========================

Moving the pads alone made the north band gap worse, because this
placement put more of the socket array's fan-in under the north band; the
wider gap and the corridor each took one spot away. What remains lies
mostly at the foot of the north band gap, 117 of the 131 edges upright,
with no edge over its full capacity.

Figures at c193924
------------------

The RTL moved between the two runs (18,315 scan flops against 18,182).

==========================  ===============
figure                      placed
==========================  ===============
core (um)                   2,294 x 2,295
cells                       85,549
cell area (um2)             1,786,182
utilisation                 66.28%
scan                        18,315 flops in 4 chains, 6 lockup latches
scan enable                 2,725 cells, fanout 8 at most
==========================  ===============

==============  ==================  ==================  ==================
group           mii                 rmii                scan_shift
==============  ==================  ==================  ==================
clk_sys         -0.40 / -20.87      -0.40 / -20.87      -6.44 / -192.84
mii_rxclk       -1.12 / -1.12       0.00 / 0.00         not timed
mii_txclk       -1.03 / -1.03       0.00 / 0.00         not timed
rmii_refclk     0.00 / 0.00         -1.32 / -2.54       not timed
sclk            -2.02 / -3.54       -2.02 / -3.54       not timed
asynchronous    -0.43 / -0.80       -0.43 / -0.80       -0.60 / -23.22
path delay      -19.01 / -19.26     -19.01 / -19.26     -0.44 / -1.73
==============  ==================  ==================  ==================

Setup worst slack and total in ns at the slow corner on estimated wires,
ideal clocks. Hold is -0.71 ns at the memories' inputs in every mode. The
causes are those of ``place_first``, and the report stage still stops on
the same unconstrained endpoints.

An early static drop on this placement (the router's own analysis,
activity by default, estimated wires, no tree, 166 mW with 40 mW of pads)
read 1.41% on VDD and 1.11% on VSS, fed from the supply pads' bond pads.
It is an estimate, not sign-off's figure.
