Own checks on the layout from a clean checkout
==============================================

The project's own checks ran on the layout of ``signoff_second`` (a clean
clone of 9bda2f4), with the parasitics that run extracted for each corner.

===========================  ======================================  =================  ======
check                        figure                                  target             result
===========================  ======================================  =================  ======
clock insertion, slow        ``clk_sys`` 3.98 ns late                3.5 ns             FAIL
clock skew, slow             ``clk_sys`` 0.84 ns; MAC 0.11 to        0.6 and 0.5 ns     FAIL
                             0.45 ns, ``sclk`` 0.20 ns
clock, fast                  ``clk_sys`` 1.83 ns, skew 0.47 ns       as above           PASS
clock-pin slew               no ``-clock_path`` limit in any SDC     SDC limit          PASS
hold buffers                 5.02% of cell area                      at most 2%         FAIL
core utilisation             70.69%, core 5.850 mm2                  64%, 7 mm2         PASS
TopMetal2 spacing (TM2.bR)   2 places, 3.34 um apart over 294 and    none               FAIL
                             695 um
four-state reset             no control output unknown               none unknown       PASS
scan shift                   every chain its flop count, 0 of 257    report's lengths   PASS
                             bits wrong
===========================  ======================================  =================  ======

Against the first routed layout the MAC and SPI trees now meet their targets
(mii_rxclk 3.26 ns and 0.36 ns, mii_txclk 3.29 ns and 0.45 ns), the
scan_shift spread on ``clk_sys`` fell from 1.81 to 0.84 ns, and the scan
chains shift their exact lengths after the stitch fix. The core tree is still
late and wide: its earliest sink is a socket bank's state flop at 3.14 ns and
its latest a descriptor flop of another bank at 3.98 ns. The two TopMetal2
places run along the south core ring.
