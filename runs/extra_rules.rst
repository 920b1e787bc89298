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
ring, sized with square corners so that it stays rectilinear) is cut into
bands of 5 um across the routing direction, the fill space apart. Where the
free area spans a band's whole height, a column of that height is kept;
columns closer than 0.45 um are moved apart, and every column is cut into
equal parts of at most 5 um. Further rounds do the same along the routing
direction, at half the pitch and with bands of 3.5 and 2.5 um, in what the
rounds before left. Parts under 1 um or 4 um2 are left out, every rectangle
is shrunk onto the 5 nm grid, and any two that still come closer than
0.45 um are both dropped. The chip is filled in tiles of 400 um, each
keeping half the fill space from its edges, on 12 processes (90 s). The
same layout gives the same fill.

Two earlier forms were dropped. Bars of 1 x 4 um and squares of 2 um on
fixed lattices broke no fill rule, but the kit's density deck found 36
windows and one global figure under their minimum (M2.j at 33.56%, and
M2Fil.h to M5Fil.h in the core's centre, where the worst Metal2 window held
16.5%). Strips cut from each irregular piece by trapezoid decomposition left
rectangles that touched their neighbours (989 M2Fil.a1 markers of the merged
fill when we ran the set 5 deck on it), and, once kept apart, held only 24.7% in that
window. In the core's centre the free Metal2 area is 35% of the window, but
its gaps jog at the routing pitch, which the bands follow.

On the release 1.0 layout (the GDS merge run by hand on its kit-filled
GDS), the worst 800 um window and the global density, as our own window
script measures them on metal and fill:

=======  ===============  ================  ===============  ================
layer    global, before   global, after     worst window,    worst window,
                                            before           after
=======  ===============  ================  ===============  ================
Metal2   40.53%           39.64%            29.01%           26.82%
Metal3   47.86%           51.29%            30.75%           30.15%
Metal4   52.90%           57.53%            28.35%           27.83%
Metal5   50.46%           56.61%            30.08%           32.00%
=======  ===============  ================  ===============  ================

The own fill is 94,655, 146,004, 198,682 and 214,633 rectangles on Metal2
to Metal5 (0.77, 1.17, 1.77 and 2.00 mm2). The kit's density deck on that
GDS found no marker, and reads 39.64, 51.29, 57.53 and 56.61% globally on
Metal2 to Metal5 (at most 60%).

In the whole run of e0b524e (*Whole sign-off run for release 1.0.1*) every
extra set ran to its end without a marker, set 0 in 107 minutes of its 540
under ``patience = 3``, and so did the main front-end rules, the wells and
density; extra set 5, with every fill rule, had found 6,394 on release 1.0.
The main back-end run found 408 off-grid markers on 102 own fill
rectangles by the seal ring's bevelled corners, whose slanted edge had left
the free area off the grid there. 51fb0da shrinks every rectangle onto the
grid, which leaves none off it on the same layout.

Extra rule set 0
----------------

Set 0 holds the front-end rules that the command's split leaves together.
A timed run of its deck on the release 1.0 GDS (same front end as now) read
the layout and ran NW.a in 14 minutes, and then spent 77 minutes on Act.c
(gate poly enclosed by Activ, over every transistor of the chip, flat). All
of its rules up to TGO.e had found no marker after 97 minutes, when the run
was stopped to free memory for the whole run.
In the whole run of e0b524e the set ran all 179 of its rules in 107 minutes
(20:37:45 to 22:24:45) and found no marker.
