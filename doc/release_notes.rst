Release notes
=============

Since release 1.0.1
-------------------

The main branch mends three defects of release 1.0.1 against *Meerkat-TOE
interface*. It is not a release: no release run was made of it, and the
README gives its status and figures.

* ARP. Requests for the local address that arrived while a reply waited
  for room in the transmit ring were dropped, and nothing counted them.
  The ARP unit now writes each frame into the next of eight slots of its
  region, which the builder sends in order, and holds two parsed packets.
  A request that finds every slot taken, or a packet that finds both
  places taken, is counted in ``RX_OVERFLOW_DROPS`` (d4474cd).
* ICMP. An echo request with IPv4 options is answered, with a plain
  20-byte header (d4474cd).
* SPI. The not-ready flag clears only while CS is high at the pin, so the
  shift logic leaves reset only at a fall of CS. A transfer whose CS falls
  before the first core clock edge after the core leaves reset is ignored
  whole (d4474cd).
* Bench. ``arp_icmp`` sends echo requests with options and ARP bursts
  against a full transmit ring, and ``review_spi`` sweeps the fall of CS
  across the end of a core reset; each fails on release 1.0.1's RTL
  (b60431a). Three fault patches bring the defects back for the sign-off
  fault check.
* Layout. The ECO stage repairs loads once more on its final wires and
  buffers clock leaves that arrive early on sign-off's extraction
  (c84a99c and later). The pad row stands 48 um from the core instead of
  50, so that the die stays at 3160 um with the larger core at 64%
  (*Layout of the mended ARP, ICMP and SPI logic*, in the run records).
  Its last step now judges every slew and load limit at the slow and the
  fast corner of every mode on sign-off's extraction, and mends each pin
  within 5% of one until a round finds none (9641f25): a receive staging
  memory's address pin and one repair buffer met their limits again
  (*Limits at every corner*, in the run records).
* Mode-switch check. A timing violation at the transmit builder's
  ring-room count is accepted only at the first core edge after the ring
  pointers' reset falls, where the specification shows that the value is
  never used; any other fails the check (1dff2b6).
* Documents. Four false statements of the interface, the integration
  notes and the specification were corrected, and ten rules that they left
  open are stated (a899b70).

Release 1.0.1
-------------

Release 1.0.1 of ``meerkat_toe`` is commit 65d44a0, and it is the current
release. Its layout is that of release 1.0 (8b7ed2c), the same final
database byte for byte, with a new metal fill in the GDS. The RTL,
constraints, targets, placement and routing are unchanged.

It is not signed off. Two runs were made from a clean clone of the commit
(*Release 1.0.1: the whole run and the release run of 65d44a0*, in the run
records):

* ``make signoff``: the sign-off command ended ``SIGNOFF OPEN``, with the
  ``spi_io`` load alone open on its listed row, and 30 checks passed, the
  decks with the kit's extra rules among them (every set to its end, no
  counted marker; set 0 in 115 minutes) and LVS (Magic's extraction in 56
  of its 180 minutes). Every own check passed, and the target's summary
  line read ``signoff: OPEN (open: electrical: capacitance/...)``.
* ``signoff run signoff/meerkat_toe.toml --release``, once, on the same
  build: ``SIGNOFF FAIL`` on electrical alone, since a release leaves no
  row open and the ``spi_io`` row stays at the kit's limit. Its other 31
  checks passed with the release bars: the mutants by the main bench alone
  (26 of 30; control 20 of 20), the faults with the mode-switch fault (21
  of 21) and the record (17 figures equal) among them. A release of over
  10,000 cells leaves the kit's extra rules out; the whole run covers them.

``make handoff`` on the same build wrote every view, the committed text
views equal the built ones, and ``make handoff-correlation`` held the
hand-off parasitics to the whole run's report: 36 slack figures within 0.5
ps and 33 clock rows equal.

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

Runs before the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The whole run of e0b524e from a clean clone (*Whole sign-off run for
  release 1.0.1*, in the run records) ended ``SIGNOFF FAIL`` with 29 checks
  passed and every own check passing. Its main back-end deck found 408
  off-grid markers on own fill rectangles by the seal ring's bevelled
  corners, which 51fb0da removed by putting every rectangle on the 5 nm
  grid.
* The landing checks passed from a clean clone of 11262f0 with ``HOME``
  unset, after tcllib had been removed from the machine.
* Noted: the kit's back-end deck run directly on the merged GDS flags
  2,346 Metal1 pin shapes off the 5 nm grid inside the kit's own memory
  bit-line drivers and pad clamps, as the kit draws them; sign-off checks
  those cells as black boxes.

Release 1.0
-----------

Release 1.0 of ``meerkat_toe`` is commit 8b7ed2c, replaced by release
1.0.1. It is the full-size chip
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

From the whole run of 65d44a0 (release 1.0.1): setup +0.065 ns and hold
+0.056 ns over every mode and corner; clocks 24 of 24; clock insertion
3.360 ns and skew 0.587 ns on ``clk_sys`` at slow; hold cells 1.930% of
cell area; utilisation 71.21%; die 9,985,600 um2; static drop 0.481% on VDD
and 0.393% on VSS; power on the workload 85.75 mW; coverage 97.6% of lines
and 95.5% of branches by the main bench; mutants 28 of 30 (26 of 30 by the
main bench alone) and 20 of 20; the decks, the kit's extra rules included,
without a counted marker; LVS matched; gate simulation 22 of 22. Every mux
output pulse at least 9.28 ns through five interface switches under traffic
at five delay corners. The 10 Mb/s run on the routed netlist passes at the
same corners (scripts of e1f0e2b, on the same final database).

Known weaknesses
----------------

* Three defects against *Meerkat-TOE interface*, mended on the main branch
  since the release (above): ARP requests lost while a reply waits for
  ring room, echo requests with IPv4 options unanswered, and the SPI shift
  logic released at a core clock edge when CS falls just before a core
  reset's end.
* The ``spi_io`` board load (R10) stays open at the kit's limit, above.
* The core tree's skew at slow is 0.587 ns, 13 ps under its 0.6 ns limit,
  on sign-off's parasitics and the hand-off's alike (*Hand-off*, known
  risks).
* Hold cells at 1.930% are close to the 2% target.
* The mode-switch simulation scales every delay alike at its derated
  corners; on-chip variation per path is left to static timing.
* The assertion of a reset is timed through a flop's reset-to-output arc by
  no timer; the mode-switch simulation shows those paths at five corners
  only.
* Two mutants survive both benches; they are argued equivalent in the
  bench's notes, and the mutant check's proof of each stopped at its time
  limit without a verdict.
* The bench's runs take 42 s together, over the 40 s note of the sign-off
  command.
* The kit's back-end deck, run directly on the merged GDS, flags Metal1 pin
  shapes off the grid inside the kit's memory and pad cells; sign-off
  checks those cells as black boxes, and they are the kit's own drawing.
* Magic's LVS extraction takes 48 to 56 minutes of the 180 that
  ``patience = 3`` gives it; without that setting it would exceed the
  command's default time-out on a slower machine.

Known weaknesses of release 1.0, mended in 1.0.1: the kit's extra rules
were unchecked and its fill broke them 6,394 times; control mutant 110
survived both benches; the hand-off parasitics read ``clk_sys`` skew
0.602 ns at slow where sign-off's read 0.587 ns.
