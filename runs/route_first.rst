First routes
============

The first two passes through the new stages, from the placement of the
10:55 rebuild at 96d6c26 (``make synth place``, 103,127 placed cells), ran
on the stage scripts before they were committed; 33b4dbd holds them as
they stood after the second. Each pass took about 23 minutes on 8
threads: 1.5 for the trees, 7.5 for the repair after them, 6 for the
global route with its repair and antennas, 5 for the detailed route, 3
for the ECO and 1 for the final database.

Both routed with no router marker and no antenna violation. The global
route kept every gcell edge within its full capacity (about 4,000 edges
over the adjusted one, as the layer adjustments intend).

Three faults
------------

The first sign-off run (``--only slack,clocks,parasitics``) on the first
pass read::

    FAIL  parasitics   1420 of 118540 loaded nets have no or partial parasitics
                       (unrouted or open?): clk_centre, clk_delay_1, ...
    fail setup/mii/slow_1p08V_125C: -0.98624 ns, u_core.u_tx_builder.socket[3]
         to u_core.u_socket_array.current[179]; 55 of 24375 endpoints miss
    fail hold/scan_shift/slow_1p08V_125C: -1.9482 ns, scan_in[3] to ...
         g_socket[0].u_bank.descriptor[48]/SCD; 633 of 70192 endpoints miss

* The nets of the tree took the names of the buffers that drive them. A
  netlist can't give a net and an instance one name, so sign-off's netlist
  lost them and every net of the trees went unextracted. Each net now
  takes its buffer's name and ``_out``.
* The flow's own extraction put 1.62 pF on every port net: the bond pad's
  pin covers 70 by 70 um on each metal from Metal2 to TopMetal2. Sign-off's
  extraction leaves that out (0.24 pF, the pad's own pin), so the ECO saw
  2 ns on every clock port and 2.6 ns of setup miss that sign-off did not.
  The bond pads now leave their nets while the flow extracts.
* The repairs timed the flow mode alone, so the 557 scan-enable ends and
  the scan inputs, which only ``scan_shift`` times, got no hold repair.
  The stages after the tree now load all three modes at both corners as
  scenes, and repair them together.

After the fix
-------------

The second pass is the layout of the first whole sign-off
(``signoff_first.rst``):

=======================  ==============  ==============
figure                   first pass      second pass
=======================  ==============  ==============
setup, worst (ns)        -0.986          -0.249
setup, missing ends      55              15
hold, worst (ns)         -1.948          -0.035
hold, missing ends       633             1
nets without parasitics  1,420           0
=======================  ==============  ==============

The setup miss left is the parser's 4-tuple compare, the known risk of the
requirements; the hold miss one parameter RAM input at the fast corner.

What the second pass left open
------------------------------

The project's clock script on sign-off's extraction, slow corner::

    clock         sinks falling early_min  late_min  late_max      skew   limit skew_lim  result
    clk_sys       22117       0     2.498     2.818     3.881     1.062     3.5    0.6  FAIL
    mii_rxclk       213       7     1.459     1.671     2.991     1.320     3.5    0.5  FAIL
    rmii_refclk     483      14     1.612     1.840     3.054     1.214     3.5    0.5  FAIL
    sclk            301       9     1.976     2.243     2.465     0.222     3.5    0.5  PASS

The trees were evened out on placement's wire estimates, which put long
clock wires on the upper layers and missed the routed latencies by up to
0.9 ns at single taps. The hold cells came to 5.0% of the cell area, 4,219
of the first 5,250 on scan shift paths. Both are taken up in
``clock_trees.rst``.
