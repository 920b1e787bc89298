Whole sign-off run of the release commit
========================================

``make signoff`` ran from a clean clone of 8b7ed2c, with 8 threads for the
build and 12 cores for sign-off. The commit carries the traced mode-switch
check (*Mode-switch simulation of the routed layout*, section "The read-pointer
violations traced") and the faults mended after the run at b8c0815. Its
layout equals that run's: the final DEF is the same file byte for byte, and
the GDS differs only in the date fields of its structures. Sign-off took
about 68 minutes (LVS 63 of them, beside the other checks), the own checks
24.

The first attempt of this run was stopped by the machine's out-of-memory
killer 16 minutes into sign-off (the sign-off process at 13.5 GB), while a
clone of the landing checks and a sign-off run of the kit's extra rules ran
beside it; those two were stopped and ``make signoff`` was started again in
the same clone, with nothing else running. The layout stages were up to
date, so the run began again at the sign-off command.

Verdict
-------

The sign-off command ended ``SIGNOFF OPEN`` with the listed ``spi_io`` row
alone open, and every own check passed, so ``make signoff`` ended
``signoff: PASS``::

    OPEN  electrical   19 of 28 items passed, 348 s
        fail capacitance/mii/slow_1p08V_125C: 4 pins over; worst u_pad_spi_io0/pad
             1.039e+04 fF (at most 1e+04) [open: kit limit ...]
        (the same at typ and fast, and in rmii and scan_shift)
    PASS  faults       20 of 20 items passed, 175 s
    PASS  drc          3 of 3 items passed, 2377 s
    PASS  lvs          27 of 27 items passed, 3768 s
    SIGNOFF OPEN meerkat_toe (not signed off): 30 passed; open: electrical;
             not applicable: frozen, levels, record
    PASS clock_trees
    PASS clock_pin_slew
    PASS hold_buffers 1.930%
    PASS utilisation 71.21% core 5.853 mm2
    PASS tm2_spacing 0 violations
    PASS four_state
    PASS scan_shift
    PASS mode_switch: narrowest pulse slow: mac_tx_clk 9.320 mac_rx_clk 9.311 ...
    PASS eqcheck meerkat_toe.v
    signoff: PASS

The 30 checks that passed: lock, rebuilt (the committed hand-off views equal
the built ones), design, size, bench (840 core cycles a frame pair), placement,
structure, antenna, grid, equivalence, coverage (97.6% of lines and 95.4% of
branches by the main bench alone), crossings, parasitics, corners, slack,
macros, constrained, clocks (24 of 24), exceptions, sdc, gate simulation
(22 of 22), power, static drop, rtl, routing, mutants (28 of 30 and 19 of
20; the main bench alone 26 of 30), the decks (591 rules and density, no
marker), LVS, goals and faults (20 of 20).

Figures
-------

=================================  ==========================================
figure                             value
=================================  ==========================================
setup slack, every mode, slow      +0.065 ns (mii and rmii); scan_shift +9.80
hold slack, every mode, fast       +0.056 ns
synthesised cells                  85,090 (78,438 logic cells, 22,541 flops)
placed cells                       117,084
cell area                          2,464,465 um2 (memories 1,703,259)
core, die                          5,852,529 um2 (2419.2 um square);
                                   9,985,600 um2 (3160 um square)
utilisation                        71.21%
wire length                        11,255,934 um, 1,079,761 vias
power on the workload              85.75 mW (clock 33.56 mW)
static drop                        0.481% on VDD, 0.393% on VSS
LVS                                258,872 instances, 117,864 nets, 37 ports;
                                   no open, short or port fault
DRC                                591 rules and density, no marker
=================================  ==========================================

``runs/signoff.csv`` was written again by this run (``--record``) with the
same 15 figures as the run at b8c0815.

Notes the run gave
------------------

* The bench's runs took 42 s together, over the 40 s after which gate
  simulation and mutants grow slow.
* The kit's extra rules were left out (``decks.extra_rules`` is false, as a
  release leaves them out above 10,000 cells).
* Activity comes from a run without cell delays, so glitch power is left
  out; the pads' own current is left out of the drop.
* The multicycle paths and the false paths inside one clock at
  ``constraints/host.sdc`` and ``constraints/scan_shift.sdc`` are not proved
  by the sign-off command; the project's own argument and assertions for
  them stand in the specification and the bench.

The release run
---------------

``signoff run signoff/meerkat_toe.toml --release -j 12`` ran once in the same
clone and build (8b7ed2c), with its own output folder, and took about 98
minutes. It ended ``SIGNOFF FAIL`` on electrical alone, since a release
leaves no row open and the ``spi_io`` row stays at the kit's limit::

    FAIL  electrical   19 of 28 items passed, 338 s
        fail capacitance/mii/slow_1p08V_125C: 4 pins over; worst u_pad_spi_io0/pad
             1.039e+04 fF (at most 1e+04) [open: kit limit ...]
        (the same at typ and fast, and in rmii and scan_shift)
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  faults       21 of 21 items passed, 1938 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL meerkat_toe (not signed off): 31 passed; failed: electrical;
             not applicable: frozen, levels

With the release bars the other 31 checks passed: the mutants by the main
bench alone (26 of 30, 86.7%, at least 85%; control 19 of 20), coverage by
the main bench alone (97.6% of lines, 95.4% of branches), the faults with
the mode-switch fault that runs only at a release (21 of 21: the clean copy
of the mode-switch check passes and the forced mux gate fails it), and the
record, whose 17 figures lie within 2% of ``runs/signoff.csv``. The kit's
extra DRC rules were left out, as a release of over 10,000 cells leaves them
out.

``make handoff`` ran on the same build beside the release run and wrote
every view (*Hand-off*); its scan-shift check of the scan description
passed, and the committed text views equal the built ones.
