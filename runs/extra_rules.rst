The kit's extra DRC rules on the release layout
===============================================

The sign-off configuration leaves the kit's extra rules out
(``decks.extra_rules = false``), as a release leaves them out above 10,000
cells. They ran once on the layout of release 1.0, in a run of their own:
the committed configuration copied into the build folder with
``extra_rules = true`` and nothing else changed, and ``signoff run
build/extra_rules.toml --only drc -j 6`` with its own output folder, on the
GDS of the whole run at b8c0815, whose geometry equals the release build's
(the two files differ only in the date fields of their structures). A first
attempt was stopped to keep memory for the release run.

Result
------

The run had not ended when the session's time for runs was up: the deck of
extra rule set 0 was still running after 63 minutes, so there is no verdict
and the extra rules stay unchecked as a whole. The other decks had written
their reports:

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
extra set 0            none yet  still running
=====================  ========  ==================================================

The fill markers are a finding against the project's own metal fill. The
three markers read back in the GDS (one of each kind at Metal2) all lie on
polygons of the own fill (datatype 22 in the top cell, written by
``scripts/gds_merge.py``), not on the kit's fill cells; the width marker read
is a staircase whose steps of 0.12 um leave a corner of the polygon narrower
than 1 um. The own fill opens each gap to the least width and cuts it by
lanes, which keeps a piece at least 1 um wide along straight edges but not
across the jogs of an irregular gap, and leaves notches inside a piece. The
next step is a fill of plain rectangles, each at least 1 um wide and 0.42 um
from all other fill; then the decks and these rules again. The main deck's
density rules pass with the present fill. Not every marker was read, so
some may have another cause.
