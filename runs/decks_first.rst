First decks on the merged GDS
=============================

The first sign-off run of ``drc`` and ``lvs`` on a merged GDS read the
routed layout of ``route_leaves`` (its final DEF), streamed with the GDS
fill of b72baa0, with the kit's extra rules left out (``signoff run --only
drc,lvs``, 41 minutes for the decks and 64 for the extraction and
comparison).

LVS passed: 261,730 instances, 119,265 nets and 37 ports compared, no open,
short, port or device fault. DRC passed the density rules and failed these:

==========================  ========  ======================================
rule                        markers   where and why
==========================  ========  ======================================
AFil.c1, GFil.d             486, 489  Activ and GatPoly fill against the
                                      seal ring's own Activ, which lines the
                                      ring's inner edge where the fill began
M3/M4/M5Fil.a2, MnFil.c     18, 4-12  fill pieces along the seal ring's
                                      bevelled corners, whose slanted edges
                                      measure wider and closer than drawn
metal3/4/5_filler_Offgrid   about     the same slanted pieces, off the 5 nm
                            700 each  grid
TM2.bR                      5         signal wires on TopMetal2 3.3 um from
                                      the north core ring over more than
                                      50 um
==========================  ========  ======================================

The density came from two changes to the fill. The fill cells had needed
their pitch, not only their own box, inside the free region, so the narrow
gaps between routes took almost none; and the gaps that the routes leave
are now filled as pieces of the gap itself, 1 to 5 um wide and at least
4 um2, at 0.42 um from metal and 0.6 um from other fill:

==========  ======================  ======================  =================
layer       363ae50, worst window   b72baa0, worst window   b72baa0, window
                                                            at (1600, 1200)
==========  ======================  ======================  =================
Metal2      21.2%                   none under 25%          31.9%
Metal3      23.1%                   none under 25%          32.7%
Metal4      none under 25%          none under 25%          32.5%
Metal5      24.1%                   none under 25%          34.2%
==========  ======================  ======================  =================

These figures come from a window script (800 um windows in steps of 400 um)
run on the GDS; the deck's own density check then passed on the b72baa0
fill. With the fill of 363ae50 the deck had failed M2Fil.h, M3Fil.h and
M5Fil.h.

cdd0eae follows with the fixes: all fill keeps 1.2 um from the seal ring,
pieces with slanted edges are dropped and the rest snapped to the 5 nm grid,
and the global route carries no TopMetal2 signal route from the core's edge
to 5 um past the core ring. The whole sign-off run at cdd0eae shows the
result.
