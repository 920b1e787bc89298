The kit's extra DRC rules and the own metal fill
================================================

Up to release 1.0 the sign-off configuration left the kit's extra rules out
(``decks.extra_rules = false``), as a release leaves them out above 10,000
cells. They ran once on the layout of release 1.0, in a run of their own
(``--only drc`` on a copy of the configuration with the extra rules on).
That run did not end in its session: extra rule set 0 was still running
after 63 minutes. The decks that ended found 6,394 markers of the fill rules
in extra set 5, all on the project's own metal fill.

=====================  ========  ==================================================
deck                   markers   rules
=====================  ========  ==================================================
main rules, front      0
main rules, back       840       Pad.fR on Metal2 to TopMetal2, where a bond pad
                                 meets its I/O cell; sign-off notes these and does
                                 not count them
wells, density         0
extra sets 1 to 4      0
extra set 5            6,394     M2Fil.a1 3,044, M3Fil.a1 1,490, M4Fil.a1 831,
                                 M5Fil.a1 332 (fill narrower than 1 um);
                                 M2Fil.b 431, M3Fil.b 126, M4Fil.b 106, M5Fil.b 34
                                 (fill closer than 0.42 um)
extra set 0            none      still running
=====================  ========  ==================================================

Cause
-----

The kit's fill script places its fill cells in the wide gaps only, so the
GDS merge adds its own Metal2 to Metal5 fill in the narrower gaps between
the routes, where the density rules need it. That fill opened each gap to
the least width and cut it by lanes into pieces. A piece stayed at least
1 um wide along straight edges, but not across the jogs of an irregular
gap, whose staircase steps of 0.12 um left corners narrower than 1 um, and
two pieces split by a narrow neck could end closer than 0.42 um.

The fill rules that bind are these (kit's DRC decks):

==============  ===============================================  ========
rule            what                                              value
==============  ===============================================  ========
MnFil.a1        least width of a fill shape                       1.00 um
MnFil.a2        largest extent of a fill shape (its box)          5.00 um
MnFil.b         least space between fill shapes                   0.42 um
MnFil.c         least space from fill to metal                    0.42 um
MnFil.d         least space from fill to TRANS                    1.00 um
Mn.j, Mn.k      global density of metal and fill                  35 to 60%
MnFil.h         metal and fill in any 800 um window               at least 25%
==============  ===============================================  ========

The fix
-------

``scripts/gds_merge.py`` now draws plain rectangles. The free area (0.425 um
from metal, 0.45 um from the kit's fill, 1 um from TRANS, inside the seal
ring) is opened to the least width. A piece that is a rectangle is kept
whole, and any other is cut into strips across x or y, whichever keeps more
area; strips that meet are each trimmed by half the fill space. Every
rectangle is then cut into equal parts of at most 5 um, 0.45 um apart, and
parts under 1 um or 4 um2 are left out. Three rounds fill what the rounds
before left, and any two rectangles that still come closer than 0.45 um are
both dropped. Every coordinate stays on the 5 nm grid, so the same layout
gives the same fill.

A first attempt placed bars of 1 x 4 um and squares of 2 um on fixed
lattices. It broke no fill rule, but the kit's density deck found 36
windows and one global figure under their minimum (M2.j at 33.56%, and
M2Fil.h to M5Fil.h in the core's centre, where the worst Metal2 window
held 16.5%). The strips recover the area that the irregular pieces held.

On the release 1.0 layout (the GDS merge run by hand on its kit-filled
GDS), the worst 800 um window and the global density, as our own window
script measures them on metal and fill:

=======  ===============  ================  ===============  ================
layer    global, before   global, after     worst window,    worst window,
                                            before           after
=======  ===============  ================  ===============  ================
Metal2   40.53%           39.43%            29.01%           26.49%
Metal3   47.86%           47.00%            30.75%           28.37%
Metal4   52.90%           53.98%            28.35%           30.01%
Metal5   50.46%           50.96%            30.08%           30.59%
=======  ===============  ================  ===============  ================

The own fill is 105,118, 112,809, 170,704 and 181,319 rectangles on Metal2
to Metal5 (0.75, 0.74, 1.41 and 1.44 mm2). The kit's density deck on that
GDS found no marker, with the global figures above. Extra set 5 on it:
see below.

Extra rule set 0
----------------

Set 0 holds the front-end rules that the command's split leaves together.
A timed run of its deck on the release 1.0 GDS (same front end as now) read
the layout and ran NW.a in 14 minutes, and then spent 77 minutes on Act.c
(gate poly enclosed by Activ, over every transistor of the chip, flat). All
of its rules up to TGO.e had found no marker after 97 minutes, when the run
was stopped to free memory for the whole run.
