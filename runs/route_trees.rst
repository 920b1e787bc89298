Routed trees, hold cells and resets
===================================

Five routed layouts followed ``route_first.rst``, all from the same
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
==============  ========  =======  ========  =======  ==========  ==============  ============

Setup and hold are sign-off's worst slack in ns over all modes and corners,
``clocks`` its clock check, the skews the project's script at the slow
corner (limits 0.6 ns and 0.5 ns), the hold cells its share of the cell
area (limit 2%). (a) is the tree of 019b6e8 with the ECO of 328a2d4 but
hold repaired at every stage; (b) is ``route_trees`` with only its ECO run
again at a hold margin of 0.01 ns.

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

* Core skew at the slow corner, 0.687 ns against 0.6. The balance reads
  the flow's own extraction at nominal RC; sign-off's slow corner has
  maximum RC, which delays the gated trees' long H-tree wires more than
  the core taps'. Balancing on parasitics scaled to the sign-off corners
  is the next step.
* Hold cells, 2.45% against 2%. Chains ordered by clock arrival, so that
  each shift path runs from a later leaf to an earlier one, would take
  most of the 2,900 shift-path cells away; that is a change of the scan
  stitch.
* Setup, -0.487 ns at slow on nine ends of the parser's 4-tuple compare
  (``src_ip`` to ``u_match.exact_vec``), the known risk of the
  requirements; the flow's extraction read -0.036 ns there, so the ECO's
  0.2 ns margin fell short by 0.25 ns.
* Hold, -0.044 ns on four shift paths between gated trees at fast, where
  the flow's extraction read +0.074 ns.

Router markers, antenna violations and opens or shorts were none in every
run; sign-off's ``routing``, ``antenna`` and ``placement`` checks passed
on ``route_taps``.
