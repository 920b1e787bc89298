Release notes
=============

Release 1.0.1, in preparation
-----------------------------

Release 1.0.1 is not yet named: its whole sign-off run and release run are
still to be made on 51fb0da or a later commit. Its layout is that of
release 1.0, the same final database byte for byte, with a new metal fill
in the GDS. The RTL, constraints, targets, placement and routing are
unchanged. Release 1.0 stays the current release.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* Metal fill. The project's own Metal2 to Metal5 fill is plain rectangles
  of 1 to 5 um, 0.45 um apart and 0.425 um from metal, in bands across and
  along the routing direction. Release 1.0's irregular fill pieces broke the
  kit's fill rules 6,394 times (*The kit's extra DRC rules and the own metal
  fill*, in the run records).
* Extra rules. Every whole sign-off run now checks the kit's extra DRC
  rules, as the sign-off command does by default.
* Time-outs. ``patience = 3`` in the sign-off configuration gives Magic's
  LVS extraction 180 minutes, where it took 49 of its 60 in release 1.0's
  run and over 60 on another machine (*LVS extraction time*).
* Hand-off parasitics. The hand-off SPEF and SDF come from sign-off's own
  extraction (OpenROAD, the kit's nominal rules and the technology LEF's cut
  resistance), and ``make handoff-correlation`` holds them to sign-off within
  5 ps. The pin data sheet, clock figures and known risks moved with them;
  the core tree's skew at slow is 0.587 ns, 13 ps under its limit, and is
  listed as a risk (*Hand-off*).
* Landing script. ``.ci/run`` installs ``make``, ``gawk``, ``python3`` and
  ``tcllib`` from Debian's packages when they are missing, and runs with
  ``HOME`` unset or empty.
* ``make signoff`` prints ``signoff: PASS`` only after ``SIGNOFF PASS`` with
  every own check passing, and ``signoff: OPEN`` with the open items named
  after ``SIGNOFF OPEN``.
* Bench. ``arp_icmp`` ends with a sweep of ARP requests against segment
  reads, which catches control mutant 110 (``sbuf_arbiter.sv:112``); the
  main bench now catches all 20 control mutants.

Runs so far
~~~~~~~~~~~

* The whole run of e0b524e from a clean clone (*Whole sign-off run for
  release 1.0.1*, in the run records) ended ``SIGNOFF FAIL`` with 29 checks
  passed and every own check passing, LVS among them with Magic's
  extraction at 47.5 minutes of 180, and every extra rule set ran to its end without a marker
  (set 0 in 107 minutes). Its main back-end deck found 408 off-grid markers
  on own fill rectangles by the seal ring's bevelled corners, which 51fb0da
  removes.
* The landing checks passed from a clean clone of 11262f0 with ``HOME``
  unset, after tcllib had been removed from the machine.
* ``make handoff`` wrote every view on that build, and ``make
  handoff-correlation`` passed against that run's report.
* Noted: the kit's back-end deck run directly on the merged GDS flags
  2,346 Metal1 pin shapes off the 5 nm grid inside the kit's own memory
  bit-line drivers and pad clamps, as the kit draws them; sign-off checks
  those cells as black boxes.

Release 1.0
-----------

Release 1.0 of ``meerkat_toe`` is commit 8b7ed2c. It is the full-size chip
on IHP SG13G2: the pad ring, a 125 MHz core with 24 sockets, twelve SRAMs,
five asynchronous clocks and the modes ``mii``, ``rmii`` and ``scan_shift``,
on a 3160 um square die.

It is not signed off. Two runs were made from a clean clone of the commit:

* ``make signoff``: the sign-off command ended ``SIGNOFF OPEN``, with the
  ``spi_io`` load alone open on its listed row, and every own check passed,
  so the target's own summary read ``signoff: PASS``, which is not a
  ``SIGNOFF PASS`` of the sign-off command (*Whole sign-off run of the
  release commit*, in the run records).
* ``signoff run signoff/meerkat_toe.toml --release``, once, on the same
  build: ``SIGNOFF FAIL`` on electrical alone, since a release leaves no row
  open and the ``spi_io`` row stays at the kit's limit. Its other 31 checks
  passed with the release bars: the mutants by the main bench alone (26 of
  30), the faults with the mode-switch fault (21 of 21) and the record (17
  figures within 2%) among them (the same record, section "The release
  run").

The one open item is the ``spi_io`` board load (design review R10). The four
``spi_io`` pad pins see 10.39 pF at slow, the 10 pF board load and the pad
pin's own 0.388 pF, against the 10 pF limit of the tables of
``sg13g2_IOPadInOut30mA``. No bidirectional pad of the kit has tables beyond
10 pF. Extrapolated to that load, the tables give 4.05 to 4.50 ns of delay and
2.51 to 2.56 ns of slew at slow; *Load on the spi_io pins*, in the run
records, lists every pad with its tables.

Deliverables
------------

The views that ``make handoff`` writes go to ``build/handoff/`` and are not
committed; they are rebuilt from the commit (``make signoff`` and then
``make handoff``, see *Building* in the README). The small text views are
committed as well, and sign-off's rebuilt check holds them equal to the
build. *Hand-off* gives the use of each view.

======================================  ==========================================
deliverable                             where
======================================  ==========================================
RTL                                     ``rtl/``
constraints, as written                 ``constraints/``
constraints of each mode, one file      ``handoff/MODE.sdc`` (committed) and
                                        ``build/handoff/``
merged, filled and sealed GDS           ``build/handoff/meerkat_toe.gds``
abstract for package and board          ``build/handoff/meerkat_toe.lef``
netlist, and with physical cells        ``build/handoff/meerkat_toe.v``,
                                        ``meerkat_toe_physical.v``
parasitics and delays per corner        ``build/handoff/meerkat_toe_CORNER.spef``
                                        and ``.sdf``
timing models per mode and corner       ``build/handoff/meerkat_toe_MODE_CORNER.lib``
scan description                        ``handoff/scan_chains.txt`` (committed);
                                        shift order in
                                        ``build/handoff/scan_order.txt``
pin data sheet                          ``handoff/pin_timing.txt`` (committed),
                                        table in *Hand-off*
clock figures                           ``build/handoff/clock_figures.txt``,
                                        table in *Hand-off*
known risks                             ``build/handoff/known_risks.txt``,
                                        records in *Hand-off*
power and static drop per rail          ``build/handoff/signoff_figures.txt``,
                                        table in *Hand-off*
spare cells for metal-only fixes        ``build/flow/reports/spare_cells.rpt``
layout pictures                         ``doc/images/routed.png``, ``placed.png``
specification                           ``doc/spec.rst``
interface: pins, SPI, registers         ``doc/interface.rst``
integration: power-up, resets,          ``doc/integration.rst``
switch sequence, board loads, test
hand-off notes                          ``doc/handoff.rst``
design review findings and their runs   ``doc/design_review.rst``
testbenches                             ``tb/`` (main bench, pair bench),
                                        ``tests/`` (mode switch, scan shift,
                                        four-state, scan enable)
sign-off configuration, open rows       ``signoff/meerkat_toe.toml``,
                                        ``signoff/pending``
run records                             ``runs/``
======================================  ==========================================

Figures of the release
----------------------

From the whole run of 8b7ed2c: setup +0.065 ns and hold +0.056 ns over every
mode and corner; clocks 24 of 24; clock insertion 3.360 ns and skew 0.587 ns
on ``clk_sys`` at slow; hold cells 1.930% of cell area; utilisation 71.21%;
die 9,985,600 um2; static drop 0.481% on VDD and 0.393% on VSS; power on the
workload 85.75 mW; coverage 97.6% of lines and 95.4% of branches by the main
bench; mutants 28 of 30 (26 of 30 by the main bench alone) and 19 of 20; the
decks without a marker; LVS matched; gate simulation 22 of 22. Every mux
output pulse at least 9.28 ns through five interface switches under traffic
at five delay corners, and the 10 Mb/s run on the routed netlist passes at
the same corners (scripts of e1f0e2b, on the same layout).

Known weaknesses
----------------

* The kit's extra DRC rules are unchecked on this die (a release leaves them
  out above 10,000 cells). A run of them on the release layout did not end
  in the session; its finished decks found 6,394 markers of the metal fill
  rules (M2Fil to M5Fil, width and space) on the project's own fill
  (*The kit's extra DRC rules on the release layout*, in the run records).
* The mode-switch simulation scales every delay alike at its derated
  corners; on-chip variation per path is left to static timing.
* The assertion of a reset is timed through a flop's reset-to-output arc by
  no timer; the mode-switch simulation shows those paths at five corners
  only.
* Control mutant 110 (``sbuf_arbiter.sv:112``) survives both benches.
* The bench's runs take 42 s together, over the 40 s note of the sign-off
  command.
* Hold cells at 1.930% are close to the 2% target.
* The hand-off parasitics read ``clk_sys`` skew 0.602 ns at slow, where the
  own check on sign-off's parasitics reads 0.587 ns (*Hand-off*, clock
  figures).
