Constraints on the placed layout
================================

The layout was taken through placement with scan swap and stitching (four
chains, 6 lockup latches) on the RTL at 515daa5, which synthesises to
84,772 cells at 24 sockets, the value that the Makefile now sets. Each
mode's constraints were then timed at the slow corner with ideal clocks
and placement parasitics, and the early sign-off run was made on the
placed DEF. The layout showed four faults of
the constraints that the synthesised netlist could not show, since it has
no scan chains and no pin-to-core paths of full length.

Causes and fixes
----------------

- The chains end on the scan_out pads, which left ``scan_out`` unconstrained
  in mii and rmii. The pad inputs are now held at 0 in those modes.
- In scan_shift the functional inputs were cut by false paths, which left
  the registers they feed unconstrained. The tester holds them at their
  idle levels instead (CS high, the rest low), by case analysis.
- ``spi_cs_n`` and ``phy_rx_dv`` reach core synchronisers, and their pin
  budgets counted against the 8 ns crossing bound (``path delay`` group,
  23.5 ns short in mii). They now carry their budgets on virtual copies of
  the pad clocks and a second, phase-free input delay for the core's path
  (``synth_constraints.rst``).
- Scan flops' scan inputs were timed in the functional modes, where the
  chains join unrelated clocks through the lockup latches (1.9 ns short on
  ``sclk``). With scan_en at 0 they are never sampled there, and their
  checks are now off in those modes.
- scan_en reached the falling-edge flops at the heads of the chains half a
  cycle after its 20 ns input delay (6.4 ns short). It is now checked at
  their second falling edge, since the tester holds it for a cycle ahead of
  the first shift edge.

From the mii report before the fixes::

    mii path delay setup wns -23.488 tns -42.568
    mii sclk setup wns -1.911 tns -3.385

Worst setup slack by group, ns:

======================  ===========  ==========  ===========  ==========
group                   mii before   mii after   scan before  scan after
======================  ===========  ==========  ===========  ==========
path delay (crossings)  -23.49       0.65        0.20         0.44
sclk                    -1.88        1.69        n/a          n/a
mii_rxclk               -1.57        0.00        n/a          n/a
clk_sys                 -0.48        -0.48       -6.38        -4.07
asynchronous (rst_n)    -1.15        -1.15       -1.26        -1.26
======================  ===========  ==========  ===========  ==========

The "before" columns of path delay and scan come from the same flow on the
working RTL of an hour earlier; the rest are the same run before and after
the constraint change. With the fixes, the early sign-off run on the placed
DEF passes its constraint checks (sdc, constrained, exceptions) in all
three modes.

The same flow at 8f16d6d (86,198 cells at 24 sockets, with the socket
array's and timer scan's deep paths cut in the RTL) gives, by group:

===========  ==========  ===========  ==========  ==========  =================
mode         clk_sys     sclk         MAC clocks  crossings   asynchronous
===========  ==========  ===========  ==========  ==========  =================
mii, rmii    0.012       1.748        0.000       0.993       -0.094
scan_shift   -4.523      n/a          n/a         0.799       -1.229
===========  ==========  ===========  ==========  ==========  =================

The MAC clock groups end at the lockup latches, which borrow to 0. The
early sign-off run in the project's own folder, lock included, passes on
that placed DEF.

Open
----

- scan_shift, -4.07 ns: ``scan_in[0]`` to the first flop of chain 0, which
  takes the falling edge. With the inputs valid only from 20 to 40 ns after
  the rising edge, no falling edge can sample them. The layout needs a
  lockup latch, open while the clock is low, between each ``scan_in`` pad
  and a falling-edge chain head.
- The asynchronous group is ``rst_n`` to every reset pin before the reset
  nets are buffered, and ``clk_sys`` is a socket array path (-0.48 ns).
- The two scan_en multicycles match no path on the synthesised netlist,
  which has no scan flops, so the early run there fails its exceptions
  check until the chains exist; it must be given the placed DEF.
- Hold is not judged before the clock tree.
