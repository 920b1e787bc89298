Own checks on the placed layout
===============================

We ran the own checks (the targets of ``make own-checks``) on a placed layout
before any clock tree exists. The netlist was synthesised at 16 sockets
from the tree at 25a2b88 (70,402 cells, 18,194 registers), while RTL edits
of that hour were still open in the checkout, and placed with ``make
place`` into ``build/checks/flow``. The netlist of the four-state run is a
second synthesis a few minutes later (70,568 cells). Parasitics are
estimated from placement, with the wire capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one.

Results
-------

===========================  =====================================  ================  ======
check                        figure                                 target            result
===========================  =====================================  ================  ======
clock insertion and skew     trees not built, 38 clock nets over    3.5 ns, 0.6 and   FAIL
                             8 sinks, the largest with 8,817        0.5 ns skew
clock-pin slew               no ``-clock_path`` limit in any SDC    SDC limit         PASS
hold buffers                 0 cells, 0.000% of 1,774,585 um2       at most 2%        PASS
core utilisation             66.28%, core 5.247 mm2                 64%, 7 mm2        PASS
TopMetal2 spacing (TM2.bR)   0 places, 349 shapes, 257 wide         none              PASS
four-state reset             750 samples after rst_n, 0 unknown     none unknown      PASS
scan shift                   chains of 4,548, 4,549, 4,548, 4,549   report's lengths  PASS
                             flops, 257 pattern bits each intact
equivalence                  no answer within the hour              proof             FAIL
===========================  =====================================  ================  ======

The clock check fails as it must before the tree stage. With every sink
still on its pad or mux net, the late insertion reads 132 ns on
``clk_sys`` at the slow corner, 14 ns on ``sclk`` and 11 to 13 ns on the
MAC trees. The check counts 18,215 sinks in every mode, 15 of them memory
clock pins. In ``scan_shift`` all of them are on ``clk_sys``, 36 on the
falling edge.

The hold-buffer share is zero because hold repair has not run, and the
spacing check read a GDS streamed from the placed DEF through the LEF
views, so pads count with their LEF pins only. Utilisation is measured at
or above the 64% to which the floorplan sized the core (63.98% there,
before the scan swap and placement repairs added cells), so a lower figure
means a core larger than the sizing asks for.

Failures on bad inputs
----------------------

Each check was run once on an input made to fail. None of these inputs is
kept.

=====================  ==============================================  =============================================
check                  bad input                                       result
=====================  ==============================================  =============================================
clock trees            the placed layout itself (ideal clocks)         FAIL, trees not built
clock-pin slew         constraints with a 0.3 ns ``-clock_path``       FAIL, 17,355 clock pins over, worst 301 ns
                       limit on ``clk_sys``
hold buffers           placed DEF with every buffer made a delay cell  FAIL, 11.101% (12,651 cells)
utilisation            placed DEF with one more row near the die edge  FAIL, 53.96% on a core of 6.445 mm2
TopMetal2 spacing      streamed GDS with a 4 um line 3 um from a       FAIL, 2 places listed with their coordinates
                       wide pad rail, and one only 40 um long
four-state reset       netlist with ``phy_tx_en``'s pad input at x     FAIL, 750 of 750 samples unknown
scan shift             netlist with one scan input of chain 2 open     FAIL, chain 2 shows x after the flush and
                                                                       never passes the marker
=====================  ==============================================  =============================================

The 40 um line beside the rail was not listed, as the rule asks for a run
of over 50 um. A stale stitch report once gave chains 30 flops longer than
the netlist's, and the scan check failed on it. The runner now compares
the report's total with the netlist's scan flops first.

Equivalence
-----------

Equivalence checking gave no answer, so it fails. The first four jobs
below ran on this record's synthesis. The last two ran on a synthesis of
62c0100 from a clean copy of that commit, so that the reference and the
netlist certainly come from the same RTL (72,865 cells, 18,763 registers).

* Synthesis writes no stages for the check: the bidirectional SPI pad's
  pin on ``spi_io`` is an inout that a cell drives, and synthesis then
  leaves the guides out. The reference writer refuses the same pin, so the
  job models the pads itself and takes that pin as an input.
* Synthesis drops the registers that nothing reads (75 at 62c0100).
  Register by register pairing then stops at once on the registers without
  a partner. The setting that would let such registers go asks for a reset
  on every register, and most datapath registers have none.
* With free registers, ``rst_n`` named as the reset and the synthesis
  stages of a second run (pads as boxes, the only form that writes them)
  as guides, the search for matching registers took its whole share of the
  hour (2,878 s) and left 4,291 registers unpaired. A netlist with
  one NAND made a NOR ended the same way, so the check does not yet tell a
  fault from a correct netlist.

==================================  =========  ================================
job                                 time       verdict
==================================  =========  ================================
paired registers, no reset          3 min      no answer, 188 unpaired
free registers, no reset            7 min      no answer, no registers matched
free registers, rst_n, 8 cycles     50 min     no answer, budget used up
same, test_mode held at 0           50 min     no answer, budget used up
same, second run's stages as guide  60 min     no answer, budget used up
same, clock gates as enables        60 min     no answer, budget used up
==================================  =========  ================================

Not run yet
-----------

* Insertion, skew and clock-pin slew on a built tree with extracted
  parasitics waited for the tree and the router (see the record of the
  first routed layout).
* TopMetal2 spacing on the final GDS, with the pads' own layout merged.
* A proof of equivalence, which needs the synthesis stages (above).
