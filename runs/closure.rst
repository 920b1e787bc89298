Closure of the last whole run's misses
======================================

The whole run at b2d460d (``signoff_third.rst``) missed setup by 0.196 ns on
the socket compare, left two TopMetal2 wires 3.3 um from the south core
ring, and the own checks failed on the core tree in ``scan_shift`` and on
the mode-switch simulation. This record follows the trial builds that
closed them, each on 8 threads in a folder of its own, and the two faults
of the flow that the trials showed on the way. Slack is read by the flow's
final stage, whose parasitics are sign-off's own extraction
(``timing_correlation.rst``), unless the row names sign-off.

TopMetal2 and spare cells
-------------------------

A TopMetal2 obstruction now covers both rings along the south and north
sides and 5 um on each side of them (``flow/route.tcl``). The capacity band
that it replaces was only a cost to the global router. The same build put
495 spare cells in 45 groups on a 7 by 7 grid over the core (four grid
points fall on memories and are dropped), each group a tie cell, two scan
flops and eight gates with every input tied low, dont_touch, and listed in
``reports/spare_cells.rpt`` (``flow/spares.tcl``). The floorplan check keeps
them out of the chains and fails a spare flop with an input that is not
tied (seen to fail on a DEF with one SCE pin taken off).

On that build (``t1``, 9d04d84 with the RTL of b2d460d) the nearest
TopMetal2 signal wire runs 11.5 um from the south ring, the router left no
marker, and sign-off's decks on its GDS passed with no marker (``--only
drc``, 2154 s). The own TopMetal2 check passed on the same GDS.

Repair on sign-off's parasitics
-------------------------------

With the final stage reading sign-off's extraction, ``t1`` read setup
+0.154 ns and hold -0.048 ns, where the ECO, which repaired on the router's
extraction, had seen hold -0.001 ns. The ECO now repairs on OpenROAD's
extraction of its own DEF (``t2``): hold +0.060 ns, but setup -0.370 ns,
since the setup repair's buffering step was taken back on that layout as
not worth its area, and a chain of eleven ``buf_1`` that an earlier repair
had put on the match unit's socket pick (``pick_onehot[21]`` to
``sel_wr_ptr[14]``, 1.9 mm of wire) stayed weak.

A trial that took out every repair buffer whose input came from another
(``t3``, 5,137 buffers) left setup at -7.76 ns after the reroute and -1.43
ns (TNS -118 ns) at the final stage, and was dropped.

The socket read and the clock trees
-----------------------------------

The socket array's state read now selects its socket from the sources'
valid flags and sockets (1af4921), and the scan arms, MAC groups and
lockup latches changed in the tree (57c1968, 372a18e; ``scan_tree.rst``).
The first build of both (``b1``) routed with setup +0.078 ns and hold +0.094
ns, and sign-off's slack passed at every corner on it. Sign-off's
constrained check, however, found 194 flops of socket banks without a
clock: a gated tree whose flops lie in four taps or fewer is not reduced to
two columns, and the H-tree builder then took only columns 0 and 1, so seven
taps had no input. The taps now take the side of the core that their column
lies in, and the tree stage stops on a clock buffer without an input
(f1df3f5).

The next build (``b2``) passed the constrained check, setup +0.061 ns and
hold +0.033 ns at sign-off, but its crossing check found 43 unlisted paths
from the frame builder into the transmit staging memory's port A, timed
against the MAC transmit clock: the memory's write clock had been hung
beside a leaf of its MAC-side read flops, as the nearest flop of its slice.
Only the core's slice flops are candidates now (2181043).

The build after that (``b3``) passed crossings, constrained, structure,
placement and antennas, with setup +0.064 ns and hold +0.054 ns, but one
net behind a repair buffer reached 3.10 ns of slew at slow against 2.51 ns
(``u_core.u_sbuf.south_data[32]``): it had no extracted wires when the
ECO's ``repair_design`` ran. The ECO now runs ``repair_design`` once more on
the extraction of its routed layout and routes the edits again (7df72d5).

On that build (``b4``) sign-off's timing passed at every mode and corner
(setup +0.065 ns, hold +0.056 ns), its electrical check failed only on the
listed ``spi_io`` load, and crossings and the constrained check passed. The
own checks there showed two more faults of the project's scripts, both
mended: the clock check counted an antenna diode on a gated tap's net as a
ninth sink (b26bb19), and the scan shift check counted the 90 spare flops as
scan flops (35ddd5b). With those, the clock trees pass in every mode
and corner (``clk_sys`` 3.360 ns and 0.587 ns at slow, in ``scan_shift``
too), hold cells take 1.930% of cell area, utilisation is 71.21%, and the
chains shift at their lengths. The clean build for the whole run
(``signoff_fourth.rst``) repeats this layout exactly: its ``final.def``
equals that of ``b4`` but for the date line.

==========  =========  =========  ========  ===============================
build       setup, ns  hold, ns   markers   what it showed
==========  =========  =========  ========  ===============================
b2d460d     -0.196     +0.047     2 (TM2)   the whole run (sign-off)
t1          +0.154     -0.048     0         obstruction and spares
t2          -0.370     +0.060     0         ECO on sign-off's parasitics
t3          -1.425     -0.057     0         repair chains removed (dropped)
b1          +0.078     +0.094     0         socket read; 194 flops unclocked
b2          +0.061     +0.033     0         constrained passes; 43 crossings
b3          +0.064     +0.054     0         crossings pass; one slew miss
b4          +0.065     +0.056     0         sign-off timing and checks pass
==========  =========  =========  ========  ===============================
