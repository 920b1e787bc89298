Scan-shift clock tree and the scan_in budget
============================================

The project's clock check failed only in ``scan_shift`` at the slow corner
on the last whole run (b2d460d): ``clk_sys`` reached 3.583 ns with 0.840 ns
of skew, against 3.5 ns and 0.6 ns. In that mode the MAC and SPI trees hang
from the test muxes' A1 pins, so their sinks land at the A1 arrival plus
their own latency behind the mux. The latest were the lockup latch
``scan_lockup_0_1`` and the falling-edge flops of the MAC mux
synchronisers. The three changes below close the tree, and a retime flop
at the scan_in pad keeps the port's budget.

Causes and fixes
----------------

We found three causes on the tree of current main (placement of
``aafff91``), read on placement's wires:

* One buffer at the ``clk_sys`` pad drove the wires of both scan arms, over
  1 mm each, to a second buffer at each corner. The slow edge at the
  corner buffers brought A1 in at 1.01 ns on the router's estimate. Each
  arm now has a buffer of its own beside the pad that drives its muxes
  straight (0.83 ns). A trial with a repeater every 300 um was later
  (1.26 ns), and one with the corner buffer kept gave 0.99 ns. Routed, the
  west mux output (``u_tm_rmii_refclk/X``) comes at 1.008 ns against 1.138
  ns on main.
* The MAC transmit group that holds the staging memory's B_CLK had twelve
  leaf buffers and so a second level of leaves. It was 0.3 ns later than
  the other groups, and the balance evened the whole MAC family out to it,
  the falling-edge synchroniser leaves with up to ten delay buffers each.
  A group that needs more leaves than one buffer drives is now cut again.
  The MAC aim fell from 3.17 to 2.87 ns, and routed, B_CLK comes 0.46 ns
  earlier in every mode (2.924 ns against 3.384 ns in ``scan_shift``).
* Each lockup latch had a leaf buffer of its own, which the balance then
  delayed like a family member. A latch now sits on the leaf of the flop
  that launches into it, where that leaf has room. On this layout 4 of
  the 6 moved, and the other two stay on a leaf of the launching flop's
  tree. Routed, ``scan_lockup_0_3`` closes at 2.935 ns against 3.505 ns.

With the earlier MAC trees, the chain 0 head (the falling-edge flop
``u_clocks.u_rxmux.u_sync_rst_mii.sync_q1``, at the south-west corner)
would take scan_in with less setup slack than before. The bit arrives
from the north pad through 2.3 ns of pad and wire, and a falling-edge head
has only its clock latency to cover that. It had 0.657 ns at slow on
placement's wires. The stitch now puts a plain rising-edge flop
(``scan_retime_0``) by the scan_in pad of any chain whose head is a
falling-edge flop, clocked from the core tree. It takes the bit a whole
cycle after launch and hands it to the head half a cycle later, so the
two are one shift stage. Its hold against the pad is repaired in the ECO
with the other shift paths. The stitch report lists it on a line of its
own (``retime scan_retime_0``), which the scan-shift check skips, and the
floorplan check accepts such a flop only ahead of a falling-edge head.
The head shares its stage with the retime flop, but that flop is no
functional register, so the head can still be set and observed on its own
(design review R11). On a layout with the flop moved ahead of chain 1's
rising-edge head, that check failed, and so did the scan shift simulation
of that layout, whose chain 1 came out one stage long::

    FAIL chain 1: scan_retime_0 and u_core.u_socket_array.g_socket\[21\].u_bank.state\[162\]$_DFF_PN0_ are not a rising-edge flop ahead of a falling-edge head
    SCAN chain 1 length 5636 expected 5635, 0 of 257 pattern bits wrong, 0 unknown

Figures
-------

Before is current main, ``aafff91``, as built from synthesis to the final
stage. Its routed tree gives the same ``scan_shift`` figures as b2d460d.
After is the layout of be2fac9, placed again with the retime flop and run
to the final stage. The routed figures use sign-off's extraction of each
layout. Insertion is the latest ``clk_sys`` sink from the pad edge, and
skew is the spread of late arrivals, both from the project's clock check.

==========  ========  ===============  ===============  ===============  ===============
mode        corner    tree, before     tree, after      routed, before   routed, after
==========  ========  ===============  ===============  ===============  ===============
mii, rmii   slow      3.583 / 0.500    3.634 / 0.492    3.263 / 0.520    3.254 / 0.537
mii, rmii   typical   2.511 / 0.417    2.563 / 0.411    2.140 / 0.398    2.173 / 0.438
mii, rmii   fast      1.869 / 0.359    1.909 / 0.355    1.475 / 0.323    1.524 / 0.354
scan_shift  slow      4.174 / 1.091    3.642 / 0.500    3.583 / 0.840    3.254 / 0.537
scan_shift  typical   2.797 / 0.703    2.563 / 0.411    2.255 / 0.513    2.173 / 0.438
scan_shift  fast      1.987 / 0.477    1.909 / 0.431    1.523 / 0.370    1.524 / 0.354
==========  ========  ===============  ===============  ===============  ===============

Each entry is insertion / skew in ns, against 3.5 / 0.6. At the tree stage
the check's estimate puts the core over 3.5 ns in every mode, before and
after, and routing takes it back under. On the routed layout the latest
sink in ``scan_shift`` is a core flop at every corner, and the MAC and SPI
clocks pass in every mode (the MAC trees are 0.2 to 0.4 ns earlier than
before at the tree stage). The check passed in all nine runs::

    clk_sys       22563      39     2.407     2.718     3.254     0.537     3.5    0.6  PASS

The scan ports in ``scan_shift`` at slow, in ns, on placement's wires
before and after, and on the routed layout after the ECO's hold repair:

==============================  ====================  ====================  =====================
path                            tree, before          tree, after           routed, after
==============================  ====================  ====================  =====================
scan_in[0] setup                0.657 (into head)     21.348 (into retime)  15.672 (into retime)
scan_in[0] hold                 17.642 (into head)    -2.880 (into retime)  2.099 (0.810 at fast)
retime flop to head, setup      none                  16.967                17.343
scan_in[1..3] setup             17.5 to 20.3          17.5 to 20.8          15.5 to 16.5
==============================  ====================  ====================  =====================

The retime flop's hold miss at the tree stage is of the same kind as those
of the rising-edge heads of chains 1 to 3 (down to -2.3 ns there), which
the flow leaves to the ECO.

Other results on the routed layout of be2fac9:

* Sign-off, ``--only slack,clocks``: every clock item passed (24 of 24).
  The only slack misses were the known socket-compare setup misses in
  ``mii`` and ``rmii`` at slow (-0.597 ns, one end, from
  ``u_host.u_regs.ev_socket[0]`` to
  ``u_socket_array.current_window_limit[12]``), which are on the pending
  list. Every ``scan_shift`` item passed. The worst hold was +0.029 ns,
  on a shift link between core flops at fast (+0.047 ns on b2d460d).
* Scan shift simulation on the netlist written from the final layout: all
  four chains at their exact lengths (5635, 5635, 5635, 5636), with chain 0
  starting on the retime flop and its falling-edge head as one stage.
* Equivalence of the routed netlist against the RTL (scan_en held at 0):
  equivalent.
* Hold cells 1.772% of the cell area (1.819% on b2d460d), and the
  clock-pin slew check passed.

What stays open
---------------

* The ``clk_sys`` pad now drives three buffers instead of two. Its slower
  edge makes the core trunk about 0.05 ns later in every mode at the tree
  stage. Routed, the core's latest sink is 3.254 ns against 3.263 ns at
  slow, but 0.03 to 0.05 ns later at typical and fast, with up to 0.04 ns
  more skew. The margin to 3.5 ns at slow is 0.25 ns.
* The flow's own setup figure after the ECO was -0.851 ns on the socket
  compare, against -0.333 ns on main's run of the same stage. The path
  moves between runs with the routes' detours (``route_trees.rst``), and
  sign-off read -0.597 ns on it. Sign-off found no other setup miss.
* The specification's Scan section still says that falling-edge flops stand
  at the head of each chain. Chain 0 now starts on the retime flop, and
  that sentence needs the exception.
* Not run on this layout: the decks, LVS, gate simulation, crossings,
  structure and the mode-switch check. The retime flop is a new register
  on the scan path, and its crossing into the MAC synchroniser is cut by
  ``scan_en`` in the functional modes as the lockup latches' are.
  Crossings and structure have not been seen to pass with it yet.
