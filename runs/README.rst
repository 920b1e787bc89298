Runs
====

Each run that decided something has a record beside this table. Synthesis
runs are timed by the synthesis netlist report at the slow corner, with
ideal clocks and wires by fan-out, so hold, overflow and DRC do not apply
to them. Areas are in square micrometres and include the pads and
memories. The first three rows are described in ``synth_constraints.rst``
and the next three in ``synth_full.rst``.

Placement runs are timed on estimated wires at the slow corner with ideal
clocks, in every mode. Their WNS is that of the worst path group and their
TNS the total of the worst mode; hold comes before any hold repair, and
DRC waits for the router. Overflow is that of a trial global route, in
gcell edges over their full capacity. ``place_first`` and
``place_channels`` are described in their own records, ``synth_24``,
``place_sdc`` and ``place_sdc_2`` in ``place_constraints.rst``.
``ci_route`` is the flow from a clean checkout, in ``ci_route.rst``, with
the global router's congestion markers in the overflow column and the area
of all cells, fill included.
``signoff_second`` is in ``signoff_second.rst``.
``signoff_first`` is the first whole sign-off, in ``signoff_first.rst``; its
area is the standard-cell area, its layout the one that the tree and routing
stages of 33b4dbd made before they were committed. ``scan_stitch`` is the
placement with the corrected scan stitch, in ``scan_stitch_fix.rst``.

The routed runs from ``route_first`` on are described in
``route_first.rst``, ``clock_trees.rst``, ``route_trees.rst`` and, from
``route_head`` on, ``route_members.rst``. Their figures are sign-off's
(``--only slack,clocks,parasitics,electrical``) over every mode and corner,
with the standard-cell area that the hold-cell script counts; their
overflow counts gcell edges over their full capacity. ``route_first`` and
``route_balanced`` ran on stage scripts not yet committed, the first
before 33b4dbd and the second between 019b6e8 and 328a2d4. The second
pass of ``route_first`` is the layout of ``signoff_first``.

``signoff_cdd``, ``signoff_final``, ``signoff_b8c`` and ``signoff_8b7`` are whole
sign-off runs (``make signoff`` from a clean clone, decks included), in
``signoff_third.rst``, ``signoff_fourth.rst`` and ``signoff_fifth.rst``;
their DRC column counts the decks' markers on the merged GDS, and their area
is the standard-cell area. ``runs/signoff.csv`` holds the figures that the
run of b8c0815 wrote with ``--record``, and the run of 8b7ed2c wrote the
same figures again; later runs are held to it within 2%. ``release_8b7`` is
the release run (``--release``) on the build of ``signoff_8b7``, in the same
record.
The first decks on a merged GDS are in ``decks_first.rst``. The kit's extra rules on the
release layout are in ``extra_rules.rst``. ``signoff_e0b`` is the whole run
for release 1.0.1 (``SIGNOFF FAIL`` on the decks), in ``signoff_sixth.rst``: its DRC column counts the
off-grid fill markers of the main back-end deck (the bond pads' Pad.fR
notes are not counted), and every extra rule set ended there without a
marker; ``lvs_time.rst`` gives Magic's extraction time. ``signoff_65d``
is the whole run of release 1.0.1 (``SIGNOFF OPEN`` on the ``spi_io`` row
alone, the extra rules included) and ``release_65d`` its release run
(``SIGNOFF FAIL`` on that row alone), in ``signoff_seventh.rst``.

The ``closure_*`` rows are the trial builds of ``closure.rst``, each with
the flow's final stage, whose parasitics are sign-off's extraction; a row
marked sign-off also ran sign-off's timing checks on that layout. Their
DRC column counts the router's markers, and ``closure_t1`` also passed the
decks on its GDS. ``closure_t2`` and ``closure_t3`` ran an ECO variant on
the routed database of ``closure_t1``: the first is the ECO that 3e6eaa0
committed, the second was dropped and never committed. ``ci_route_5`` to
``ci_route_10`` are the landing checks from clean clones (5 passed each, in
20 to 24 minutes); the final databases of ``ci_route_7`` to ``ci_route_10``
equal that of the whole runs at b8c0815 and 8b7ed2c byte for byte.
``ci_route_9`` ran ``.ci/run`` with ``HOME`` unset, after tcllib had been
removed from the machine: the script installed it and the five checks
passed in 20 minutes. ``ci_route_10`` ran ``.ci/run`` with an empty
``HOME`` on a clean clone of 6dd4c1c, the commit that names release 1.0.1:
5 passed in 22 minutes, its final DEF equal to release 1.0.1's.
The ``defects_`` rows are the builds of the mended RTL in
``rtl_defects.rst``, with the flow's final-stage figures; those marked
none ran on scripts or RTL that a later commit changed. ``ci_route_11``
ran ``.ci/run`` with an empty ``HOME`` on a clean clone of 137a45f beside
that commit's whole run: 5 passed in 42 minutes, its final DEF equal to
``defects_loads_last``'s. ``signoff_137`` is that whole run (``make signoff``
from a clean clone), which ended ``SIGNOFF FAIL`` on electrical alone, in
``rtl_defects.rst``. ``defects_limits`` is the ECO and final stage of
9641f25 (limits at every corner) on the routed database of 137a45f's
content, in the same record; ``limits_by_load`` is the first form of that
step, stopped after one round that made a slew worse, and
``limits_quick`` sign-off's slack and electrical checks alone on the build
of ``defects_limits`` (slack passed, electrical failed only on the listed
``spi_io`` load and on the fast-corner slew row, under which nothing
failed any more). ``ci_route_12`` ran ``.ci/run`` with an empty
``HOME`` on a clean clone of 6ff90ec beside the whole run of 7019af3: 5
passed in 49 minutes, its final DEF equal to ``defects_limits``'s and to
that whole run's.
``signoff_7019`` is that whole run, which ended ``SIGNOFF OPEN`` with the
listed ``spi_io`` load alone open, in ``rtl_defects.rst``.

==================  ========  ===========  ========  ========  =====  ========  ====  ==========
run                 commit    stage        WNS (ns)  TNS (ns)  hold   overflow  DRC   area (um2)
==================  ========  ===========  ========  ========  =====  ========  ====  ==========
synth_rmii_sdc      ff0a631   synthesis    -29.35    -316.75   n/a    n/a       n/a   2,711,869
synth_cs_before     ff0a631   synthesis    -18.66    -129.66   n/a    n/a       n/a   2,711,643
synth_cs_after      377ad2a   synthesis    -0.83     -6.65     n/a    n/a       n/a   2,711,330
synth_full_8        0f9382a   synthesis    -1.83     -373.14   n/a    n/a       n/a   3,611,018
synth_full_16       0f9382a   synthesis    -2.70     -1200.13  n/a    n/a       n/a   3,907,908
synth_full_24       0f9382a   synthesis    -3.82     -2462.69  n/a    n/a       n/a   4,203,974
place_first         d56a20d   placement    -19.11    -268.76   -0.70  0         n/a   4,298,334
place_channels      c193924   placement    -19.01    -217.79   -0.71  0         n/a   4,310,241
synth_24            515daa5   synthesis    -3.29     -3231.07  n/a    n/a       n/a   4,249,512
place_sdc           515daa5   placement    -4.07     -44.54    -0.70  n/a       n/a   4,249,512
place_sdc_2         8f16d6d   placement    -4.52     -615.72   -0.71  n/a       n/a   4,271,425
signoff_first       33b4dbd   sign-off     -0.249    -2.158    -0.04  0         0     2,628,000
scan_stitch         e9b0b39   placement    -5.49     -50988.0  -0.71  0         n/a   4,707,960
ci_route            9bda2f4   ECO          -0.169    -0.587    0.065  1444      0     3,811,697
signoff_second      9bda2f4   sign-off     -0.253    -2.162    -0.06  0         0     2,432,500
ci_route_2          b467f72   ECO          -0.115    -0.537    0.083  n/a       0     n/a
route_first         96d6c26   sign-off     -0.986    -12.42    -1.95  0         0     not read
route_balanced      019b6e8   sign-off     -0.044    -0.044    0.04   0         0     2,487,062
route_hold          328a2d4   sign-off     -0.686    -13.19    -0.01  0         0     2,425,887
route_trees         c3c9673   sign-off     -0.414    -2.457    -0.00  0         0     2,494,209
route_taps          5952ce7   sign-off     -0.487    -1.235    -0.04  0         0     2,488,462
ci_route_3          5952ce7   ECO          -0.167    -1.684    0.080  n/a       0     n/a
route_scaled        a5d6d0c   sign-off     -0.136    -0.436    -0.03  0         0     2,547,389
route_leaves        5d8ce29   sign-off     -0.711    -0.857    -0.00  0         0     2,493,799
route_head          0c2e18f   sign-off     -0.142    -2.314    -0.03  0         0     not read
route_members       c06cfdc   sign-off     -0.274    -2.883    0.00   0         0     2,490,700
route_area          a367237   sign-off     -0.196    -0.373    0.05   0         0     2,465,249
ci_route_4          10ef7a3   ECO          -0.333    -1.579    0.084  n/a       0     n/a
signoff_cdd         cdd0eae   sign-off     -0.274    -2.883    0.00   0         240   2,490,700
signoff_final       b2d460d   sign-off     -0.196    -0.373    0.05   0         2     2,465,249
closure_t1          9d04d84   final        +0.154    0         -0.05  0         0     n/a
closure_t2          9d04d84   final        -0.370    -3.766    0.06   0         0     n/a
closure_t3          none      final        -1.425    -117.8    -0.06  0         0     n/a
closure_b1          3e6eaa0   sign-off     +0.078    0         0.09   0         0     n/a
closure_b2          f1df3f5   sign-off     +0.061    0         0.03   0         0     n/a
closure_b3          2181043   final        +0.064    0         0.05   0         0     n/a
closure_b4          7df72d5   sign-off     +0.065    0         0.06   0         0     n/a
ci_route_5          b8c0815   ECO          +0.064    0         0.056  n/a       0     n/a
signoff_b8c         b8c0815   sign-off     +0.065    0         0.06   0         0     2,464,465
signoff_8b7         8b7ed2c   sign-off     +0.065    0         0.06   0         0     2,464,465
release_8b7         8b7ed2c   release      +0.065    0         0.06   0         0     2,464,465
ci_route_6          da8dd51   ECO          +0.064    0         0.056  n/a       0     n/a
ci_route_7          35ae34e   ECO          +0.064    0         0.056  n/a       0     n/a
ci_route_8          6d42676   ECO          +0.064    0         0.056  n/a       0     n/a
ci_route_9          11262f0   ECO          +0.064    0         0.056  n/a       0     n/a
signoff_e0b         e0b524e   sign-off     +0.065    0         0.06   0         408   2,464,465
signoff_65d         65d44a0   sign-off     +0.065    0         0.06   0         0     2,464,465
release_65d         65d44a0   release      +0.065    0         0.06   0         0     2,464,465
ci_route_10         6dd4c1c   ECO          +0.064    0         0.056  n/a       0     n/a
defects_q8          none      final        -1.848    -127.7    -0.01  n/a       0     n/a
defects_slots       d4474cd   final        +0.157    0         0.09   n/a       0     n/a
defects_leaves      c84a99c   final        +0.150    0         0.03   n/a       0     n/a
defects_core_cut    none      ECO stopped  n/a       n/a       n/a    n/a       61    n/a
defects_ring48      none      final        +0.105    0         0.06   n/a       0     n/a
defects_loads_last  0801969   final        +0.080    0         0.06   n/a       0     n/a
ci_route_11         137a45f   ECO          +0.080    0         0.060  n/a       0     n/a
signoff_137         137a45f   sign-off     +0.082    0         0.06   0         0     2,554,190
limits_by_load      none      ECO stopped  n/a       n/a       n/a    n/a       n/a   n/a
defects_limits      9641f25   final        +0.161    0         0.06   n/a       0     n/a
limits_quick        9641f25   sign-off     +0.162    0         0.06   n/a       n/a   n/a
ci_route_12         6ff90ec   ECO          +0.161    0         0.061  n/a       0     n/a
signoff_7019        7019af3   sign-off     +0.162    0         0.06   0         0     2,554,270
==================  ========  ===========  ========  ========  =====  ========  ====  ==========
