Flow through the ECO stage from a clean checkout
================================================

The landing checks ran from a clean clone of 9bda2f4 with an empty build
folder, as CI runs them: synthesis, placement, the clock trees of 019b6e8,
repair at both corners, global routing, fill, detailed routing and the ECO
stage, in 644 s on 8 threads. The whole landing run took 20 minutes.

==================================  ==========================
figure                              value
==================================  ==========================
setup slack after the ECO, slow     -0.169 ns (TNS -0.587 ns)
hold slack after the ECO, fast      +0.065 ns
router DRC markers                  0
global-route congestion markers     1,444 (1,607 after repair)
cells, fill included                264,990
core                                5.850 mm2
==================================  ==========================

The global router reported 1,444 gcell edges over their adjusted capacity,
most at the mouths of the socket buffer's channels (``u_sbuf`` read data and
the north band's request nets), and detailed routing cleared them all. At
global route setup read -0.664 ns and hold -0.197 ns before the ECO.

The flow's own timing uses the router's estimate of the parasitics, so these
figures are not sign-off's. The setup miss is listed in ``signoff/pending``
as ``flow_setup_slack``, the only reason the landing checks failed on this
run; equivalence failed at once on the bond pads of the routed netlist, which
the job now drops.

A second run from a clean clone of b467f72, with the clock trees of c3c9673,
took 501 s for the flow and gave -0.115 ns of setup (TNS -0.537 ns), +0.083 ns
of hold and no router DRC marker; the landing checks passed with the setup
miss listed.

A third run from a clean clone of 5952ce7, with the tap-by-tap tree balance
and the repeated ECO routes, took 740 s for the flow and gave -0.167 ns of
setup (TNS -1.684 ns), +0.080 ns of hold and no router DRC marker; the landing
checks passed in 23 minutes, equivalence proved in 40 s.

A fourth run from a clean clone of 10ef7a3, with the memory-side register
placement, the scan restitch after the tree and the repair weight of
a367237, took 689 s for the flow and gave -0.333 ns of setup (TNS
-1.579 ns), +0.084 ns of hold and no router DRC marker; the landing checks,
now with coverage, passed in about 21 minutes (function 398 s, early 100 s,
equivalence 41 s).
