Sign-off of the layout from a clean checkout
============================================

The layout that the landing checks built from a clean clone of 9bda2f4
(``ci_route``) was run through every sign-off check but the function group's
bench, coverage and mutants (run separately in CI) and the decks, since no GDS
was merged: ``--only logic,timing,layout,gatesim`` on 8 cores, 16 minutes.
Its netlist and the RTL are of the same commit, with the new scan stitch
(e9b0b39), the single-cell reset bypass (12fb752) and the clock trees of
019b6e8.

Result
------

Fifteen checks passed. The four failures against the first run's pending
list were only that its rows had nothing left under them: ``crossings``,
``rtl`` and ``gatesim`` now pass, and so does the scan_shift port skew. The
lines that remain::

    FAIL  electrical   10 of 28 items passed
        fail slew/mii/slow_1p08V_125C: 35 pins over; worst u_core.u_rxstage1.u_macro/B_ADDR[7]
             1.018 ns (at most 0.5952)
    OPEN  slack        54 of 57 items passed
        fail setup/mii/slow_1p08V_125C: -0.25267 ns, u_core.u_sbuf.band_north to
             u_core.u_sbuf.r_data[4]; 22 of 24014 endpoints miss, by 2.162 ns in all
        fail hold/scan_shift/fast_1p32V_m40C: -0.060321 ns, scan path between two socket banks
    OPEN  clocks       21 of 24 items passed
        fail slew/mii/typ_1p20V_25C: 253.62 ps (at most 150), u_core.u_tx_builder.stg_addr[0]/CLK;
             25 of 22547 pins over

========================  ===============  ===============
figure                    first run        this run
========================  ===============  ===============
setup slack               -0.249 ns        -0.253 ns
hold slack                -0.035 ns        -0.060 ns
clock latency             n/a              3.44 ns
port skew                 1.29 ns          0.48 ns
clock-pin slew, typical   within 150 ps    253.6 ps
static drop               0.41%            0.45%
power                     80.0 mW          80.4 mW
crossings                 15 of 18         18 of 18
rtl                       13,780 differ    pass
gatesim                   speed10 fails    pass
========================  ===============  ===============

Equivalence checking proved the routed netlist of this layout equal to the
RTL (``EQUIVALENT``, exit 0, registers free, scan_en held at 0). The same job
on a copy of the netlist with one NAND made a NOR gave no answer and failed,
so the check does not pass a wrong netlist, though it does not name the
fault either.

What follows
------------

* The read return of the socket buffer (the north band's select register
  into the final read-data register) is the new worst setup path, in place of
  the parser's match. Its cause has not been read from the path report yet.
* The staging RAMs' address pins exceed their 0.6 ns input slew limit at
  slow, and 25 register clock pins, worst in ``u_tx_builder``, exceed the
  150 ps clock-pin slew at typical; repair did not reach either.
* No GDS was merged for this run, so DRC and LVS stay open.
