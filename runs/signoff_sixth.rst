Whole sign-off run for release 1.0.1
====================================

``make signoff`` ran from a clean clone of e0b524e, with 8 threads for the
build and 12 cores for sign-off, at 20:04. The commit carries the changes
for release 1.0.1: the rectangle metal fill, the kit's extra rules in every
whole run, ``patience = 3``, the hand-off parasitics from sign-off's
extraction, the new summary line and the ARP sweep of ``arp_icmp``. Its
final DEF equals release 1.0's byte for byte, and so does the body of the
final stage's SPEF; only the GDS's own fill differs.

Verdict
-------

The sign-off command ended ``SIGNOFF FAIL``: 29 checks passed, the decks
failed on the off-grid fill alone, and electrical stayed open on the listed
``spi_io`` row. Every own check passed, and the new summary line said so::

    SIGNOFF FAIL meerkat_toe (not signed off): 29 passed; failed: drc;
             open: electrical; not applicable: frozen, levels, record
    PASS clock_trees
    PASS clock_pin_slew
    PASS hold_buffers 1.930%
    PASS utilisation 71.21% core 5.853 mm2
    PASS tm2_spacing 0 violations
    PASS four_state
    PASS scan_shift
    PASS mode_switch: narrowest pulse slow: mac_tx_clk 9.320 mac_rx_clk 9.311 ...
    PASS eqcheck meerkat_toe.v
    signoff: FAIL (sign-off FAIL)

Sign-off took 122 minutes (the decks 119 of them, extra set 0 alone 107),
the own checks 22, and the whole target 166, from the clean clone to the
summary line. Among
the checks::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  bench        18 of 18 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 206 s
    OPEN  electrical   19 of 28 items passed, 323 s
    PASS  slack        57 of 57 items passed, 330 s
    PASS  gatesim      22 of 22 items passed, 541 s
    PASS  clocks       24 of 24 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 902 s
        note: all: 86.7% by the design's own bench alone
        note: control: 100.0% by the design's own bench alone
    PASS  lvs          27 of 27 items passed, 3568 s
    PASS  faults       20 of 20 items passed, 178 s

The setup and hold reports of all nine modes and corners equal release
1.0's line for line (setup +0.065 ns at slow, hold +0.056 ns at fast).
Coverage read 97.6% of lines and 95.5% of branches by the main bench alone,
and the mutants 28 of 30 (26 by the main bench alone, the two equivalent
survivors of ``tb/README.rst``) and 20 of 20 in the control draw, where
release 1.0 caught 19: control mutant 110 is now caught by ``arp_icmp``.

The decks, each set to its end (markers counted from each run's report):

=====================  ========  ==================================================
deck                   markers   rules
=====================  ========  ==================================================
main rules, front      0         41
main rules, back       1,248     541; Pad.fR 840 (noted, not counted), and
                                 metal3 to metal5 filler Offgrid 152, 104, 152
wells                  0         9
density                0
extra set 1            0         LU.a
extra set 2            0         LU.d
extra set 3            0         LU.d1
extra set 4            0         LU.c, LU.c1
extra set 5            0         88 (the metal, via and slot rules, the fill
                                 rules among them; release 1.0 had 6,394)
extra set 0            0         179, the other front-end rules; 107 minutes,
                                 from 20:37:45 to 22:24:45
=====================  ========  ==================================================

The decks ended after 7,134 s with 3 of 6 items passed, failing only on
the three off-grid rules::

    FAIL  drc          3 of 6 items passed, 7134 s
        fail rule/metal3_filler_Offgrid: 152 of '3.1 metal3_filler_Offgrid ...'
             at (2937.55, 2984.42) in meerkat_toe
        fail rule/metal4_filler_Offgrid: 104 of ...
        fail rule/metal5_filler_Offgrid: 152 of ...
        note: not counted: 840 markers inside black boxes, where a bond pad
             meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

The 408 off-grid markers lie on 102 of the own fill's rectangles on Metal3
to Metal5, all by the seal ring's bevelled corners. There the free area
ends on the seal ring's slanted edge, which the fill's sizing had left off
the 5 nm grid, and a rectangle that ended on it took the off-grid corner.
The decks therefore fail this run, and with them its verdict. 51fb0da shrinks
every fill rectangle onto the grid. On the release layout's GDS merged
again with that commit (the fill is the same but for those corners),
none of the own fill's 654,974 rectangles is off the grid, none is under
1 um wide or 4 um2, over 5 um, within 0.42 um of other fill or of metal
(our own geometry script). We ran the kit's back-end deck (sign-off's tiled
copy of it, with its switches) and the density deck by hand on that GDS:

=====================  ========  ==================================================
deck                   markers   rules
=====================  ========  ==================================================
main rules, back       10,224    Pad.fR 840 (as in every run), no filler Offgrid,
                                 and metal1_pin_Offgrid 9,384
density                0         Metal2 to Metal5 at 39.64, 51.29, 57.53 and
                                 56.61%
=====================  ========  ==================================================

The metal1_pin_Offgrid markers are not the fill's. They lie on 2,346 Metal1
pin shapes (layer 8/2) inside the kit's own cells: 2,304 in the bit-line
drivers of the 1P memories (``RM_IHPSG13_1P_BLDRV``) and 42 in the clamps of
the I/O pads (``sg13g2_Clamp_P15N15D``, ``sg13g2_Clamp_N15N15D``), as the
kit draws them, and release 1.0's GDS carries the same ones. Sign-off
checks the memories and pads as black boxes, their pins alone, so its
decks do not look inside them.

LVS and its time
----------------

Magic's extraction ran from 20:37:34 to 21:25:03, 47.5 minutes of its 180
under ``patience = 3``, beside the decks and other checks; the whole LVS
check took 59 minutes and passed every item.

Hand-off on this build
----------------------

``make handoff`` then wrote every view on this build (the scan shift
simulation passed), and ``make handoff-correlation`` held the hand-off
parasitics to this run's own report: all 36 slack figures within 0.5 ps and
all 33 clock rows equal, the same table as on the release 1.0 build. The
committed text views equal the built ones (the rebuilt check, 5 of 5).

Earlier attempts
----------------

Two clean clones were started before this one and stopped on purpose. The
first, of 46643e2, was stopped at the routing stage: the hand-off parasitics
had changed the pin data sheet, whose committed copy would then have failed
the rebuilt check, so the new sheet was committed first (11262f0). The
second, of 11262f0, ran sign-off for 77 minutes and was stopped once our own
run of extra set 5 on its fill found 989 M2Fil.a1 markers (touching strips,
*The kit's extra DRC rules and the own metal fill*); its checks up to
routing had all passed, control mutants 20 of 20 among them.

Not done
--------

* A whole run of 51fb0da, and the release run after it, are still to be
  made; release 1.0.1 is therefore not named.
