Whole sign-off run of the closure layout
========================================

``make signoff`` ran from a clean clone of b8c0815 on 8 cores for the build
and 12 for sign-off, with the decks' extra rules left out, as a release run
does above 10,000 cells. Its layout equals the closure build of 7df72d5
(``closure.rst``) but for the DEF's date line. The build stopped once in the
hand-off step when the disk filled with old trial builds; they were removed
and ``make signoff`` went on from that step, so the layout and the GDS are
the first build's. Sign-off took 64 minutes, LVS the longest part (61
minutes) and the decks 38.

Verdict
-------

The run ended ``SIGNOFF FAIL`` on one check, the faults, with electrical
open on its listed row::

    OPEN  electrical   19 of 28 items passed
        fail capacitance/mii/slow_1p08V_125C: 4 pins over; worst u_pad_spi_io0/pad
             1.039e+04 fF (at most 1e+04) [open: kit limit ...]
    ERROR faults       18 of 20 items passed, 181 s
        error clock_leaf_delay: the command fails without the fault
        error scan_input_tied: the command fails without the fault
    figures: synth_cells=85090 die_area_um2=9.9856e+06 core_area_um2=5.8525e+06
             cell_area_um2=2.4645e+06 power_mw=85.746 setup_slack_ns=0.064995
             hold_slack_ns=0.055777
    SIGNOFF FAIL meerkat_toe (not signed off): 29 passed; failed: faults;
             open: electrical; not applicable: frozen, levels, record

Every other check passed: lock, rebuilt (the committed hand-off views equal
the built ones), design, size, bench, placement, structure, grid, antenna,
crossings, equivalence, coverage (97.6% of lines, 95.4% of branches, by the
main bench alone as a release counts them), parasitics, corners, slack
(setup +0.065 ns, hold +0.056 ns over every mode and corner), constrained,
gate simulation (22 of 22), sdc, clocks, exceptions, macros, power (85.75 mW
on the workload), static drop (0.481% on VDD and 0.393% on VSS), rtl,
routing, mutants (28 of 30 and 19 of 20), the decks (591 rules and density,
no marker) and LVS (258,872 instances, 117,864 nets and 37 ports compared).
The bench note reads 41 s for all runs together, over the 40 s after which
gate simulation and mutants slow down.

The two faults
--------------

Both faults failed because their check failed on the clean copy, not
because the fault was missed:

* ``clock_leaf_delay`` ran the clock check on the tree stage's DEF, where
  the core tree's skew reads 0.741 ns at typical on estimated wires until the
  ECO balances it (0.466 ns routed). The fault now runs on the routed DEF
  with the flow's nominal extraction, where the clean copy passes and the
  fault reads 1.597 ns.
* ``scan_input_tied`` failed on the scan shift check's count of scan flops,
  which took the 90 spare flops for chain members; the check leaves them out
  from 35ddd5b.

A faults run (``--only faults``) on the same build with main at 79439d9
passed 20 of 20 in 361 s; the mode-switch fault is planted only at a
release.

Own checks
----------

=====================  ==============================================
check                  result
=====================  ==============================================
clock trees            pass in every mode and corner; ``clk_sys``
                       3.360 ns and 0.587 ns at slow, in ``scan_shift``
                       too
clock-pin slew         pass
hold cells             pass, 1.930% of cell area
utilisation            pass, 71.21% of a 5.853 mm2 core
TopMetal2 spacing      pass, no place under 5 um on the GDS
four-state             pass
scan shift             fail, 22,541 flops in the report against 22,631
                       scan flops: the 90 spare flops were counted;
                       with the check mended (35ddd5b) it passes on the
                       same build
mode switch            fail at every corner on the SPI output flops'
                       violations at a CS rise, which the check of this
                       commit did not yet accept (see below)
equivalence            pass, the routed netlist against the RTL
=====================  ==============================================

``make signoff`` therefore ended ``signoff: FAIL``. ``make handoff`` on the
same build then wrote every hand-off view, with power and drop taken from
this run's report, and the shift simulation of the hand-off netlist agreed
with the scan description.

The mode-switch check with main's scripts, which accept the SPI output
flops while CS holds them in reset, was run again on this build; its
result is in ``mode_switch.rst``.

Release run
-----------

``signoff run signoff/meerkat_toe.toml --release`` then ran once on the same
build, with main at 79439d9 (its faults mended) in a checkout beside the
main one, so its lock check had no lock to compare (N/A). It took about 100
minutes on 8 cores beside other jobs. A release allows no open row, so the
listed ``spi_io`` load fails electrical there; every other check that had
ended passed with the release bars:

* mutants, counted on the main bench alone: 26 of 30 (bar 26), the
  survivors the two equivalent mutants and the two that only a rising edge
  with ``scan_en`` high shows (``clk_gate.sv:9``, ``meerkat_toe.sv:199``);
  control 19 of 20;
* coverage by the main bench alone, rebuilt, design, size, bench, placement,
  structure, grid, antenna, equivalence, crossings, parasitics, corners,
  slack, macros, power, exceptions, clocks, sdc, constrained, gate
  simulation, rtl, drop, routing, the decks (no marker, the extra rules
  left out above 10,000 cells as a release does) and LVS;
* frozen and levels had nothing to judge.

The record check passed (17 figures within 2% of ``runs/signoff.csv``).
The faults check, with the release-only mode-switch fault, passed 20 of 21:
the clean copy of the mode-switch fault failed the check on its known miss
(three violations at ``u_core.u_tx_builder.rd_bin[1]`` at slow with the
delays scaled by 1.05), so that fault could not be judged. The verdict::

    ERROR faults       20 of 21 items passed, 1606 s
        error mode_switch_gate_open: the command fails without the fault
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL meerkat_toe (not signed off): 29 passed; failed: electrical,
             faults; not applicable: lock, frozen, levels
