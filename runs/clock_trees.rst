Clock trees
===========

All figures here come from the placement of 96d6c26 (103,127 cells) and,
unless another source is named, from the project's clock script (the
insertion from the pad edge to each sink's active edge, and the spread of
late arrivals) at the slow corner.

The router's own tree
---------------------

The router's tree builder, left to itself on every clock with a skew
bound of 0.3 ns, gave in ``rmii`` on placement's wires::

    clock         sinks falling early_min  late_min  late_max      skew   limit skew_lim  result
    clk_sys       22117       0     3.070     3.450     4.202     0.751     3.5    0.6  FAIL
    rmii_refclk     483      14     2.709     3.051     3.869     0.817     3.5    0.5  FAIL
    sclk            301       9     1.903     2.163     2.899     0.735     3.5    0.5  FAIL

and 3.16 to 4.30 ns in ``scan_shift``. Three causes showed in the paths:

* It hung the socket clock gates 2.4 ns deep and then built each gate's
  443 flops, which placement spreads over the whole core, as a chain of
  ten buffers of fanout one or two.
* Placement had left the test muxes and the MAC clock muxes near the
  core's middle, next to the logic that drives their selects, 1.0 to
  1.6 mm from the MAC clock pads and from the MAC logic, which sits at
  the west edge. A mux2_1 drove those wires (1.1 ns).
* The scan-only branch of the plan (R7) did not exist.

The designed trees
------------------

``flow/cts.tcl`` now builds the trees of the plan and leaves the tree
builder only the few falling-edge leaves of the mux synchronisers:

* The test muxes, the glitch-free muxes with their synchronisers and
  enable gates, and the MAC domains' reset and control synchronisers go
  to the core's south-west corner beside the MII and RMII clock pads; the
  SCLK test mux and its inverter to the south-east corner.
* ``clk_sys`` runs from its pad up the south band's middle gap to the
  core's centre (three buffers), then through a two-level H-tree to
  sixteen taps. The socket clock gates hang from the last trunk buffer,
  through seven drivers; each gate drives an H-tree of its own over the
  whole core.
* Under every tap, core or gated, a bisection tree: the sinks are halved
  across their longer side until each group of eight, within 200 um,
  fits one buffer, so that every sink of a tap sees the same depth.
* The MAC and SPI trees run a trunk from the mux towards their far sinks
  and hang four bisection groups from the trunk buffer nearest to each,
  with a group of their own for the sinks beside the mux.
* Each memory clock pin gets a leaf buffer of its own beside the pin, a
  sibling of the nearest leaf of its slice flops (R6); each lockup latch
  gets a leaf of its own, since it closes on the other edge from the
  flops around it.
* Delay cells, set just ahead of the buffer that drives each member, even
  out each family of trees to its latest member on placement's wires;
  then the two arms of the scan-only branch from the ``clk_sys`` pad to
  the test muxes' A1 pins are set so that the MAC and SPI trees land on
  the core latency in ``scan_shift`` (R7). The ECO sets them again on
  the routed wires.

What the balance reads at the tree stage (the router's estimate):

===============  =============  ============  ============
family           latest (ns)    spread (ns)   cell changes
===============  =============  ============  ============
clk_sys          3.08           0.23          113
MAC              2.93           0.33          104
SPI              2.46           0.15          14
===============  =============  ============  ============

Steps that decided
------------------

=========================================  =================  ==============
step                                       core latest (ns)   core spread (ns)
=========================================  =================  ==============
tree builder under each gated net          4.09               not read
own H-trees under the gated nets           3.83               1.43
gate taps on the trunk, buf_16 H-trees     3.37               0.91
bisection under gated taps, builder under  3.54               1.12
  the core taps
bisection under every tap                  3.08               0.60
delay cells ahead of the member's buffer   3.08               0.23
=========================================  =================  ==============

Each row's spread is that of the members' latest sinks before the
balance, except the last, which is after it. Two faults of the balance
itself cost the most time: delay cells put behind the member's head took
over its loads, so a buf_2 came to drive eight buffers across a tap and
overshot by 0.5 ns; and a member that gave back its nearest cell could
give back a 0.55 ns one. Both went with the cells' move ahead of the
buffer.

The two views of the wires
--------------------------

The router prices long clock wires on the layers that it will route them
on, the project's clock script (OpenROAD) by the platform's clock wire
values, so they read the same tree differently. On the tree above, OpenROAD
reads ``clk_sys`` at 3.01 to 3.95 ns in every mode; both MAC trees and SPI
pass (skews 0.04 to 0.29 ns). The routed extraction decides; it is in
``route_trees.rst``.
