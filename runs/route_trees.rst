Routed trees, hold cells and resets
===================================

Eight routed layouts followed ``route_first.rst``, all from the same
placement of 96d6c26, each judged by sign-off (``--only
slack,clocks,parasitics,electrical``, and ``routing``, ``antenna`` and
``placement`` on the last) and by the project's clock and hold-cell
scripts on sign-off's extraction.

==============  ========  =======  ========  =======  ==========  ==============  ============
run             commit    setup    hold      clocks   core skew   MAC, SPI skew   hold cells
==============  ========  =======  ========  =======  ==========  ==============  ============
route_balanced  (a)       -0.044   +0.043    3 fail   1.20        0.05 to 0.49    5.15%
route_hold      328a2d4   -0.686   -0.006    3 fail   not read    not read        3.49%
route_trees     c3c9673   -0.414   -0.003    pass     0.94        0.03 to 0.34    3.07%
route_margin    (b)       not run  not run   not run  not read    not read        2.59%
route_taps      5952ce7   -0.487   -0.044    pass     0.69        0.03 to 0.28    2.45%
route_scaled    a5d6d0c   -0.136   -0.034    3 fail   0.74        0.03 to 0.26    4.60%
route_hold01    (c)       -0.691   +0.019    pass     0.54        0.04 to 0.25    4.32%
route_leaves    5d8ce29   -0.711   -0.004    pass     0.54        0.04 to 0.25    2.49%
==============  ========  =======  ========  =======  ==========  ==============  ============

Setup and hold are sign-off's worst slack in ns over all modes and corners,
``clocks`` its clock check, the skews the project's script at the slow
corner (limits 0.6 ns and 0.5 ns), the hold cells its share of the cell
area (limit 2%). (a) is the tree of 019b6e8 with the ECO of 328a2d4 but
hold repaired at every stage; (b) is ``route_trees`` with only its ECO run
again at a hold margin of 0.01 ns; (c) is ``route_leaves`` with the
ECO's hold margin at 0.1 ns, as committed in a5d6d0c.

Each change, cause and fix
--------------------------

``route_balanced`` evened the trees out again in the ECO on the routed
wires, with a route of the edits between rounds. The MAC and SPI trees
met their limits in every mode; the core did not::

    clk_sys       22117       0     2.135     2.417     3.620     1.203     3.5    0.6  FAIL
    clk_sys      earliest    2.417 ns  u_core.u_sbuf.bank7.u_macro/A_CLK
    clk_sys      latest      3.620 ns  u_core.u_socket_array.g_socket[8].u_bank.state[97]$_DFF_PP0_/CLK
    fail slew/mii/typ_1p20V_25C: 294.55 ps (at most 150), ...g_socket[0].u_bank.state[163]/CLK; 13 of 22902 pins over

The memories' clock pins sat near the top of their taps' trees, 0.8 ns
ahead of their slices (R6 not met), and a few gated leaves drove flops
up to 500 um apart. The memory pins moved onto leaves of their own beside
their slices, and a leaf group now spans at most 200 um.

``route_hold`` moved hold repair to the delay cells and lowered its margin,
but repaired at every stage: each stage's view of the wires moved the skews
and left cells that the next did not need. Its core reset, from
``u_mode_ctrl.core_rst_q`` to 14,825 reset pins, was the chain of buffers
that placement's repair had left, 54 buffers and 7.2 ns deep::

    fail recovery/mii/slow_1p08V_125C: -0.62918 ns, u_core.u_mode_ctrl.core_rst_q
         to ...g_socket[5].u_bank.state[357]/RESET_B; 712 of 15924 endpoints miss

The reset nets of over a thousand pins are now rebuilt as bisection trees
(2,746 and 1,307 chain buffers taken out), and hold is repaired once, in
the ECO. Recovery has passed since.

``route_trees`` had bisection trees under every core tap as well, which
cut the core latency from 3.54 to 3.08 ns on placement's wires; sign-off's
clock check passed for the first time. The core skew of 0.94 ns was the
spread inside the gated trees (up to 0.55 ns each, from sparse taps), so
``route_taps`` balances each of their 466 taps, with buffers:

=============  ==============  ==============  ==============
corner         route_trees     route_taps      limit
=============  ==============  ==============  ==============
slow           0.935           0.687           0.6
typical        0.628           0.535           0.6
fast           0.451           0.433           0.6
=============  ==============  ==============  ==============

``route_scaled`` read the capacitance in the ECO with sign-off's corner
scaling (1.12 at slow, 0.88 at fast) and repaired slew after hold, which
took the memory input slew misses away; electrical now fails only on the
spi_io pads (R10). Its core skew grew to 0.74 ns, and five clock pins of
``g_socket[10]`` saw a 210 ps edge at typical: five flops of gate 46 lay
together 260 um from their tap, which drove them straight, their span
being under the leaf limit. The latest core sinks were such flops.
``route_leaves`` gives a group of sinks a leaf of its own when its middle
lies farther from its driver than the leaf span (200 um):

=============  ==============  ==============  ==============
corner         route_scaled    route_leaves    limit
=============  ==============  ==============  ==============
slow           0.738           0.539           0.6
typical        not read        0.395           0.6
fast           0.449           0.324           0.6
=============  ==============  ==============  ==============

with a latest sink at 3.32 ns (limit 3.5), and every clock item of
sign-off passed. ``route_scaled`` and ``route_hold01`` kept 0.1 ns of hold
margin in the ECO; it closed hold (+0.019 ns) but took 9,158 hold cells,
4.32% of the cell area, against 5,895 (2.49%) at 0.05 ns, where one shift
path between gated trees misses by 4 ps. The committed margin is 0.05 ns.

Two ECO changes were tried on the layout of ``route_leaves``' tree and
not kept, read on the flow's own extraction: a second repair on the
routed wires before the last route (-0.406 ns against -0.383 ns with one)
and the nets of the near-critical paths routed first (-1.655 ns). The
setup misses are long detours: a 2-pin net of the parser's compare whose
pins lie 230 um apart runs 600 to 1,140 um round the socket buffer's
memories, already after the main route (``8_route``), and each route of
the ECO's edits moves some other net of the same cone onto such a way.

Hold cells
----------

``scan_shift`` times 23,000 shift paths from a flop's Q straight into the
next one's SCD. The scan flop's SCD hold time at the fast corner (0.127 ns)
and the 0.05 ns of hold uncertainty exceed its clock-to-output (0.13 to
0.15 ns),
so a link whose capture clock is no earlier than its launch clock misses;
about 2,900 of them need a cell in every run. The memory inputs take
another 1,700, against the 0.1 ns margin there. The share fell with the
cell choice (buf_1 for small misses, the long delay cells for large ones;
the larger buffers give least delay for their area) and with repair moved
to the ECO, from 5.15% to 2.45%, still over 2%.

What stays open
---------------

On ``route_leaves`` (5d8ce29):

* Setup, -0.711 ns at slow on four ends of the parser's socket compare
  (``u_tx_builder.socket`` and ``u_descriptor.record_socket`` to
  ``u_socket_array.current``), the known risk of the requirements; the
  misses move between -0.14 and -0.71 ns from run to run with the detours
  above, which a placement of that cone away from the memories' channel
  would take away.
* Setup, -0.042 ns in ``scan_shift`` at fast from ``scan_in[0]`` into
  ``u_rxmux.u_sync_sel_mii.sync_q1``, a falling-edge flop first on chain 0:
  the port's budget (input delay of half the period) leaves the path only
  the capture clock's latency, 1.17 ns, less uncertainty and setup time.
  A chain that starts on a rising-edge flop, or a smaller input delay,
  closes it.
* Hold, -0.004 ns on one shift path between gated trees at fast.
* Hold cells, 2.49% against 2%. Chains ordered by clock arrival, so that
  each shift path runs from a later leaf to an earlier one, would take
  most of the 2,900 shift-path cells away; that is a change of the scan
  stitch.

Router markers, antenna violations and opens or shorts were none in every
run; sign-off's ``routing``, ``antenna`` and ``placement`` checks passed
on ``route_taps``, ``route_scaled``, ``route_hold01`` and
``route_leaves``.
