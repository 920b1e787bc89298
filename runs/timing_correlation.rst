Final setup against sign-off's
==============================

The flow's final report read setup at slow as -0.333 ns (TNS -1.579 ns)
on the layout of ``ci_route_4``, while sign-off read -0.196 ns (TNS
-0.373 ns) on a layout routed the same way. We ran both on one layout,
the routed layout of aafff91 from an empty build folder, whose final DEF
equals that of ``ci_route_4`` (10ef7a3) apart from its date line. Sign-off
ran with ``--only slack``, and the flow's final stage ran alone on a copy
of that build's ECO database, both at d6aa0a6 (constraints as on
aafff91, final stage as in 19407e5).

Where the two differ
--------------------

We timed the flow's database in the flow's own session (both corners,
every mode, the committed constraints) and changed one input at a time:

* With sign-off's SPEF files in place of the flow's, the flow's session
  read -0.198 ns at slow and every other scene within 5 ps of sign-off
  (table below). Derates, uncertainty, libraries and the pessimism removal
  are therefore the same in both.
* With only the slow corner loaded, setup was the same to the last digit
  as with both corners, with either SPEF. Several corners in one session
  do not move setup here.
* The flow's SPEF came from the router's extraction, and sign-off's from
  OpenROAD's, on the same rules file. Net by net, the router's has a fifth
  of sign-off's resistance on the median net (0.19) and 3.4% more capacitance
  (0.1% to 8.8% between the tenth and ninetieth percentiles).

The resistance comes from the vias. The platform's wire values set the
cut layers to a tenth of the technology LEF's (2 ohm on Via1 to Via4
against 20), and the flow's database keeps them, so the router's extraction
used them. Sign-off reads the LEF afresh. A short two-pin net shows it::

    router     *RES  1 *126324:X *126328:C 9.33467
    sign-off   *RES  1 *265826:X *8405:12 41.5818
                     2 *8405:12 *265830:C 40.22

With the LEF's cut resistance put back, the router's extraction agreed
with sign-off's resistance within 0.5%, but setup fell to -0.398 ns. The
capacitance term is the larger one and works the other way.

Paths compared
--------------

Each path was timed through the same pins, in the flow's session at slow,
with the flow's SPEF and with sign-off's. Path A is the flow's worst
(``u_host.u_regs.ev_valid`` to ``u_socket_array.current_window_limit[12]``),
path B sign-off's worst (``u_socket_array.u_descriptor.record_valid`` to
``u_socket_array.current[96]``). Times are in ns.

=============================  ==========  ==========  ==========  ==========
term                           A, flow     A, sign-off B, flow     B, sign-off
=============================  ==========  ==========  ==========  ==========
launch clock at the register   2.817       2.870       2.847       2.922
data path                      7.736       7.527       7.493       7.448
capture clock at the register  2.682       2.754       2.563       2.640
uncertainty                    -0.250      -0.250      -0.250      -0.250
pessimism removal              +0.148      +0.146      +0.148      +0.146
setup time                     -0.359      -0.358      -0.365      -0.364
slack                          -0.333      -0.105      -0.244      -0.198
=============================  ==========  ==========  ==========  ==========

The lower via resistance makes the router's clock trees faster, by 53 to
77 ps at the registers, and the capture clocks gain more than the launch
clocks on both paths. The data path of A is 0.21 ns slower on the router's
capacitance, 0.16 ns of it behind two weak drivers::

    stage                  load (pF)          delay (ns)
    _124934_/Y nand4_1     0.0679 / 0.0609    1.297 / 1.199
    ev_valid/Q sdfrbpq_1   0.1102 / 0.0975    0.825 / 0.760

Sign-off's data path of A is fast enough that another start point,
``record_valid``, is worst at that end (-0.165 ns).

The change
----------

The final stage now writes its DEF and has OpenROAD extract it in a
session of its own (``flow/extract.tcl``), with the same rules and the
LEF's cut resistance, and reads the nominal SPEF at each corner with
sign-off's capacitance scale (1.12 at slow, 0.88 at fast). Its nominal
SPEF equals sign-off's typical one line for line, from the header's date
on. The stage took 104 s on three cores, of which the extraction took
about a minute.

=====================  ===============  ===============  ===============
scene, worst slack     flow before      flow after       sign-off
=====================  ===============  ===============  ===============
setup, rmii, slow      -0.333           -0.198           -0.196
TNS, rmii, slow        -1.579           -0.378           -0.373
setup, rmii, fast      +3.060           +3.141           +3.140
setup, mii, fast       +3.119           +3.143           +3.142
hold, rmii, slow       +0.367           +0.367           +0.367
hold, rmii, fast       +0.116           +0.072           +0.072
setup, shift, slow     +0.747           +0.741           +0.736
setup, shift, fast     +0.205           +0.190           +0.189
hold, shift, slow      +0.315           +0.290           +0.290
hold, shift, fast      +0.085           +0.047           +0.047
=====================  ===============  ===============  ===============

Elsewhere mii reads as rmii. The flow's ``final_slack.rpt`` before and
after the change::

    worst slack max -0.333          worst slack max -0.198
    worst slack min 0.084           worst slack min 0.047
    tns max -1.579                  tns max -0.378

What the repair stages see
--------------------------

The ECO still extracts with the router after each round of edits, so its
repair works on the figures of the "before" column. It reads setup at
slow about 0.14 ns worse than sign-off on the worst end, and the total
four times as large, so the setup repair with its 0.05 ns margin aims at
about 0.19 ns beyond sign-off on those ends. Hold at the fast corner reads
38 to 44 ps better than sign-off, so most of the ECO's 0.05 ns hold margin
is taken by the extraction: sign-off's hold is +0.047 ns where the
router's extraction read +0.084 ns.

Not checked
-----------

* The flow was not run again from the routed stage. The ECO's extraction
  is unchanged, and an OpenROAD extraction after each of its rounds would
  add about a minute each.
* The mode-switch simulation takes its SDF from the final stage's SPEF
  files, which now carry the LEF's via resistance. It was not run again.
* The typical corner is not in the flow's sessions and was not compared.
