Own checks on the first routed layout
=====================================

We ran the own checks on the first routed layout of the chip, the layout
flow's ``final.def`` of 12:10 (SHA-256 27e1cb17), whose tree, routing and
ECO stages were not yet committed. Its netlist came from the same
checkout at about 62c0100. Parasitics are those that the sign-off command
extracted from that DEF for each corner, and the four-state run took the
synthesised netlist of the same sign-off run. Four checks fail, and each
failure is a fault of the layout, not of the check.

Results
-------

===========================  =====================================  ================  ======
check                        figure                                 target            result
===========================  =====================================  ================  ======
clock insertion, slow        ``clk_sys`` 3.88 ns late, 2.82 ns      3.5 ns            FAIL
                             earliest
clock skew, slow             ``clk_sys`` 1.06, ``mii_rxclk`` 1.32,  0.6 and 0.5 ns    FAIL
                             ``scan_shift`` 1.81 ns
clock-pin slew               no ``-clock_path`` limit in any SDC    SDC limit         PASS
hold buffers                 11,393 cells, 5.014% of 2,627,981 um2  at most 2%        FAIL
core utilisation             73.62%, core 5.884 mm2                 64%, 7 mm2        PASS
TopMetal2 spacing (TM2.bR)   7 places, 3.34 to 3.42 um apart        none              FAIL
four-state reset             750 samples after rst_n, 0 unknown     none unknown      PASS
scan shift                   chain 0 is 5,724 stages for 5,723      report's lengths  FAIL
                             flops, chains 1 to 3 as reported
===========================  =====================================  ================  ======

Clock trees
-----------

Insertion is the late arrival at each sink's active edge, with the SDC's 5%
derate, so 3.88 ns is about 3.70 ns without it. Skew is the spread of late
arrivals over a clock's sinks.

=============  ================  ===============  ===============  ================
clock          mii, slow         mii, typical     mii, fast        scan_shift, slow
=============  ================  ===============  ===============  ================
clk_sys        3.88 / 1.06       2.59 / 0.78      1.81 / 0.59      3.88 / 1.81
mii_rxclk      2.99 / 1.32       1.86 / 0.81      1.23 / 0.55      (on clk_sys)
mii_txclk      3.05 / 0.96       1.90 / 0.58      1.26 / 0.39      (on clk_sys)
rmii_refclk    2.95 / 0.89       1.84 / 0.54      1.21 / 0.36      (on clk_sys)
sclk           2.46 / 0.22       1.57 / 0.14      1.04 / 0.08      (on clk_sys)
=============  ================  ===============  ===============  ================

Figures are insertion / skew in ns. ``rmii`` gives the same ``clk_sys`` and
``sclk`` figures, and 3.05 / 1.21 ns on ``rmii_refclk`` at slow. The latest
``clk_sys`` sink is in the socket array (``current[109]``), the earliest a
socket bank's state flop. In ``scan_shift`` all 22,917 sinks are on
``clk_sys`` and the MAC and SPI trees land up to 1.8 ns ahead of the core
tree, so the scan-only delay branch of the plan is missing or too short.

Scan chain 0
------------

Chain 0 carries one stage more than its 5,723 flops. Its lockup latch
``scan_lockup_0_3`` joins the last falling-edge SPI flop
(``spi_io_oe[3]``) to the first rising-edge flop of the receive MAC tree.
It is an ``sg13g2_dllrq_1`` whose ``GATE_N`` is on the inverted SPI leaf
that clocks the falling-edge flops, so it opens while ``clk_sys`` is high,
half a cycle after the flop has launched. The next rising edge then takes
the old bit, and the chain is 5,724 long. Between a falling-edge launch
and a rising-edge capture no lockup latch is needed, and one that opens
while the launching flop's own clock pin is high (``sg13g2_dlhrq_1`` on
that net) would add no stage either. The other six lockup latches add none,
and every pattern bit came out intact.

Other findings
--------------

* Hold cells: 5,876 delay cells (``sg13g2_dlygate4sd1``, ``sd2``, ``sd3``)
  and 5,517 buffers named by hold repair, 131,771 um2 against a budget of
  52,560 um2.
* TopMetal2: signal wires routed on TopMetal2 run 3.34 to 3.42 um from the
  inner core ring (10 um wide), six places along its north side (y about
  2,798 um, runs of 57 to 173 um) and one along its south side (y about
  362 um, 538 um long). The router keeps only the minimum spacing of 2 um.
  The check read a GDS streamed from the DEF through the LEF views, so the
  pads' own layout is not merged yet.
* Utilisation is measured above the 64% to which the floorplan sized the
  core, after the tree, repairs and hold cells.

Not run
-------

* TopMetal2 spacing on the merged GDS, which the flow has not written yet.
* Equivalence of the routed netlist, which waits for a proof of the
  synthesised one (see the record of the placed layout).
