Release 1.0.1: the whole run and the release run of 65d44a0
============================================================

``make signoff`` ran from a clean clone of 65d44a0, with 8 threads for the
build and 12 cores for sign-off, starting at 23:49:45 with nothing else
running. The commit's build content is that of 51fb0da (the later commits
change records only): the rectangle metal fill with every rectangle on the
5 nm grid, the kit's extra rules in every whole run, ``patience = 3``, the
hand-off parasitics from sign-off's extraction, the summary line and the
ARP sweep of ``arp_icmp``. Its final DEF equals release 1.0's byte for
byte; only the GDS's own fill differs from release 1.0's.

Verdict of the whole run
------------------------

The sign-off command ended ``SIGNOFF OPEN``: 30 checks passed, the decks
with the kit's extra rules among them, and electrical stayed open on the
listed ``spi_io`` row alone. Every own check passed, and the summary line
said so::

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
    own checks: 9 passed, 0 failed
    signoff: OPEN (open: electrical: capacitance/mii/slow_1p08V_125C,
             capacitance/mii/typ_1p20V_25C, ... capacitance/scan_shift/fast_1p32V_m40C)

Sign-off took 134 minutes (23:49:57 to 02:03:43; the decks 130 of them,
extra set 0 alone 115), the own checks 25, and the whole target 159, from
the clean clone to the summary line. Among the checks::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        18 of 18 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 236 s
    OPEN  electrical   19 of 28 items passed, 397 s
        fail capacitance/mii/slow_1p08V_125C: 4 pins over; worst
             u_pad_spi_io0/pad 1.039e+04 fF (at most 1e+04) [open: kit limit ...]
        (the same at typ and fast, and in rmii and scan_shift)
    PASS  slack        57 of 57 items passed, 407 s
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  clocks       24 of 24 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 1142 s
        note: all: 86.7% by the design's own bench alone
        note: control: 100.0% by the design's own bench alone
    PASS  lvs          27 of 27 items passed, 4315 s
    PASS  drc          3 of 3 items passed, 7824 s
        note: not counted: 840 markers inside black boxes, where a bond pad
             meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  faults       20 of 20 items passed, 202 s

The setup and hold reports of all nine modes and corners equal those of
the whole run of e0b524e, and so release 1.0's, byte for byte (setup
+0.065 ns at slow, hold +0.056 ns at fast). Coverage read 97.6% of lines
and 95.5% of branches by the main bench alone; the mutants 28 of 30 (26 by
the main bench alone, the two equivalent survivors of ``tb/README.rst``)
and 20 of 20 in the control draw. Drop 0.48% on VDD and 0.39% on VSS,
85.75 mW on the workload.

The decks, each set to its end
------------------------------

Markers are counted from each deck's report in the run's folder; the times
are those of each deck's command and log files.

=====================  ========  =====================  ==================================
deck                   markers   time                   rules
=====================  ========  =====================  ==================================
main rules, front      0         00:37:19 to 00:47:47
main rules, back       840       00:41:34 to 00:57:23   Pad.fR_M2 519, M3 to TM1 57 each,
                                                        TM2 93: noted inside black boxes,
                                                        not counted; no filler Offgrid
wells                  0         00:32:45 to 00:41:31
density                0         00:05:26 to 00:32:17
extra set 1            0         00:05:26 to 00:15:05   LU.a
extra set 2            0         00:05:26 to 00:29:37   LU.d
extra set 3            0         00:15:07 to 00:37:17   LU.d1
extra set 4            0         00:05:26 to 00:32:43   LU.c, LU.c1
extra set 5            0         00:29:38 to 00:47:47   88 (the metal, via and slot rules,
                                                        the fill rules among them)
extra set 0            0         00:05:26 to 02:00:15   179; 6,887 s by its own log, of the
                                                        command's time-out under
                                                        ``patience = 3``
=====================  ========  =====================  ==================================

The command reports 863 KLayout rules and the density deck run, and its
``drc`` check passed all three items (GDS wires and cells equal the
database, no counted marker). Release 1.0 had 6,394 markers in set 5 and no
end to set 0; the whole run of e0b524e had 408 off-grid fill markers in the
back-end deck, which 51fb0da removed.

LVS and its time
----------------

Magic's extraction ran from 00:05:10 to 01:01:01, 55.9 minutes of its 180
under ``patience = 3`` (31%), beside the decks and other checks; the whole
LVS check took 72 minutes and passed every item (27 of 27). In the whole
run of e0b524e the same extraction took 47.5 minutes; this run had more
decks beside it at the same time.

The release run
---------------

``signoff run signoff/meerkat_toe.toml --release -j 12 --out
build/signoff_release`` then ran once in the same clone and build (65d44a0),
from 02:29:10 to 04:16:20 (107 minutes). It ended ``SIGNOFF FAIL`` on
electrical alone, since a release leaves no row open and the ``spi_io`` row
stays at the kit's limit::

    FAIL  electrical   19 of 28 items passed, 384 s
        fail capacitance/mii/slow_1p08V_125C: 4 pins over; worst u_pad_spi_io0/pad
             1.039e+04 fF (at most 1e+04) [open: kit limit ...]
        (the same at typ and fast, and in rmii and scan_shift)
    PASS  mutants      2 of 2 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 2596 s
        note: the kit's extra rules were not run: this is a release of over
             10,000 cells
    PASS  lvs          27 of 27 items passed, 4209 s
    PASS  faults       21 of 21 items passed, 2209 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL meerkat_toe (not signed off): 31 passed; failed: electrical;
             not applicable: frozen, levels

With the release bars the other 31 checks passed: the mutants by the main
bench alone (26 of 30, 86.7%, at least 85; control 20 of 20), coverage by
the main bench alone, the faults with the mode-switch fault that runs only
at a release (21 of 21: the forced mux gate fails the mode-switch check),
and the record, whose figures equal those of ``runs/signoff.csv`` (the
whole run wrote the same values as are committed). A release of over
10,000 cells leaves the kit's extra rules out, so the whole run above is
what covers them.

Hand-off on this build
----------------------

``make handoff handoff-correlation THREADS=2`` then ran on the same build
(18 minutes, beside the release run) and wrote every view; the scan-shift
simulation of the scan description passed. ``make handoff-correlation``
held the hand-off parasitics to this run's own report: all 36 slack figures
(setup, hold, output setup and output hold in each mode and corner) within
0.5 ps and all 33 clock rows (insertion and skew per clock, mode and
corner) equal, the same table, byte for byte, as on the build of e0b524e::

    mode        corner           check         hand-off  sign-off    diff
    mii         slow_1p08V_125C  setup           0.0650    0.0650 +0.0000
    mii         fast_1p32V_m40C  hold            0.0558    0.0558 +0.0000
    mii         slow_1p08V_125C  clk_sys          3.360 /   3.360     0.587 /   0.587
    PASS handoff_correlation: 0 figures differ by more than 5 ps

The committed text views (``handoff/mii.sdc``, ``rmii.sdc``,
``scan_shift.sdc``, ``scan_chains.txt`` and ``pin_timing.txt``) equal the
built ones, file for file.

Not done
--------

* The ``spi_io`` board load stays open (``signoff/pending``, design review
  R10), so neither run signs the design off.
