Mode-switch simulation of the routed layout
===========================================

We simulated a routed layout of main at aafff91 (``final.def`` SHA-256 bcd75dca)
with the delays of its own wires, through five interface switches under
traffic. ``make check-mode-switch`` writes the netlist from the DEF without
the physical cells and one SDF a corner from the flow's extraction of the
same DEF. The slow corner (1.08 V, 125 C, capacitance x1.12) and the typical
corner (1.20 V, 25 C, nominal extraction) are read at their maximum delays
and the fast corner (1.32 V, -40 C, x0.88, memories at their -55 C view) at
its minimum. The timer applies the constraints' derates in its path search,
so the written delays carry none. Two more files, ``slow_ocv`` and
``fast_ocv``, are the slow and fast ones with every cell and wire delay
scaled by the late and early derate (1.05 and 0.95). The five runs go two at
a time.

The bench (``tests/mode_switch_tb.sv``) uses the packages of the top-level
testbench. After bring-up on MII it switches to RMII, MII, RMII, MII and
RMII. Before each ``CONTROL`` write a maximum frame has been on the line
for 10 us, and at the first write the transmit ring still holds frames.
Every pulse is measured from the first ``rst_n`` release on, at the OR cell
of each glitch-free mux and at one flop behind each MAC tree
(``u_mac_tx.divider[0]`` and ``u_mac_rx.dv_q``).

Setup violations in the first switch
------------------------------------

The layouts of cdd0eae and b2d460d failed at slow on setup violations at
322.95 us, about 2 us before the receive mux handed over in the first
switch. The layout at aafff91 shows the same three, with the same margins:

.. code-block:: text

   t (ps)     instance                          check   clock edge  limit  short by
   322947669  u_core.u_mac_rx.stg_wdata[11]     $setup  322948005   344    8
   322947681  u_core.u_mac_rx.stg_wdata[10]     $setup  322948006   344    19
   322947939  u_core.u_mac_rx.word_acc[29]     $setup  322948262   345    22

These flops change only from the byte stage, and ``mac_rx`` had reported
itself stopped more than 2 us before, so no frame data could reach them.
Probes at their pins in a second run at slow with the same SDF gave the order
of events:

=============  ===========================================================
time (ns)      event
=============  ===========================================================
322940.000     ``clk_sys`` edge at the pad that sets ``macrx_req_q`` in
               ``M_RESET``
322945.480     ``u_rst_macrx`` output falls, the receive domain's reset
322946.299     the MII gate passes a rising edge of ``mii_rxclk``
322947.458     ``RESET_B`` and ``Q`` of ``stg_wdata[10]`` and ``[11]`` fall
322947.669     ``D`` of ``stg_wdata[11]`` falls (``[10]`` at .681), through
               the hold mux from its own ``Q``
322947.698     ``RESET_B`` and ``Q`` of ``word_acc[29]`` fall, its ``D`` at
               .939
322948.005     that edge reaches ``stg_wdata[11]`` and ``[10]``
322948.262     it reaches ``word_acc[29]``
322951.723     ``sel_mii`` falls
323048.811     ``enable_mii`` falls, after the third MII edge since the reset
=============  ===========================================================

So the cause is the switch sequence's reset, not the PHY inputs or a short
cycle at the mux. The MAC resets assert asynchronously one core cycle before
the old select drops, and the old clock runs on for three more edges until
its gate closes. A flop whose ``D`` the reset changes can meet one of these
edges inside its setup window. The kit's flop models check setup and hold
whatever ``RESET_B`` is, but the flop is held by the same reset from a few
nanoseconds later until the release, which the synchroniser times to the new
clock, so the sampled value is never used. ``rx_stopped`` on cdd0eae was the
same case: its ``D`` falls when the reset clears the stop synchroniser. In
this run its ``D`` fell 0.198 ns before the edge, later than its negative
hold limit (-0.237 ns) lets a change count, so no check fired, and its reset
followed 0.62 ns after the edge. Its value
in the window reaches nothing, because the core side of that crossing is in
reset too and the sequence reads it again only after the release. The MII
and RMII constraints are unaffected, since the mux cycles at the handover
were whole phases (narrowest low phase 9.293 ns at slow).

Neither the design nor the constraints changed. The bench now prints each
MAC domain's reset window at its synchroniser (the input's fall and rise
and the output's release). The check accepts a violation at a flop of
``u_mac_rx`` or ``u_mac_tx`` whose clock edge falls between the input's fall
and the output's release, and at the synchroniser's second stage until the
input rises. The specification gives the argument under the switch
sequence.

With the early derate the fast run showed two more of the same kind, at the
fourth switch. The second stages of ``u_rst_macrx`` and ``u_rst_mactx`` met a
setup violation (short by 15 and 24 ps) when the reset cleared their first
stages. Their data fell 49 ps before their own reset, which comes on another
branch of the same net, and the edge came 70 ps after it, so the check
places a violation in a window by its clock edge.

=====================================  ============  ===========
violations after reset, slow           before        after
=====================================  ============  ===========
at synchroniser inputs                 125           125
at the PHY inputs, old interface on    69            69
at flops held by a MAC reset           not counted   3
elsewhere                              3             0
result                                 FAIL          PASS
=====================================  ============  ===========

SPI output flops at the end of a transfer
-----------------------------------------

The routed build of 7df72d5 (``final.def`` SHA-256 d60a43bd) failed at every
corner on setup violations at the host SPI output flops, for example at slow:

.. code-block:: text

   FAIL slow: 651 timing-check violations outside the synchronisers and PHY inputs
   slow:   222 u_core.u_host.u_spi.spi_io_oe[2]$_DFF_NN0_ $setup
   slow:   222 u_core.u_host.u_spi.spi_io_oe[3]$_DFF_NN0_ $setup
   slow:   207 u_core.u_host.u_spi.spi_io_out[3]$_DFF_NN0_ $setup

These flops (``spi_io_oe[*]`` and ``spi_io_out[*]``) launch on the falling
SCLK edge and are reset by ``out_rst_n``, which is low while CS is high. The
bench's host raises CS at the same instant as the last SCLK fall of a
transfer. The CS rise resets the frame counter whose decode is the flops'
``D``, so ``D`` changes a few hundred picoseconds before that SCLK fall reaches
the flops, and the same rise then resets the flops themselves. Whatever they
sample at that edge is cleared, and they stay at 0 with the pads off until
the next CS fall.

The bench now prints every window in which ``spi_cs_n`` is high at the pin,
from its rise to the next fall. We ran the check again on the same netlist
and SDFs with the bench of 3d77269. Its timing-check reports were identical
to the stored ones at all five corners. Every violation at these flops had
its clock edge shortly after a CS rise at the pin and well inside the
window (the shortest window was 50 ns):

==========  ==========  ==================  =================  ==========
corner      violations  edge after CS rise  ``D`` before edge  limit (ps)
==========  ==========  ==================  =================  ==========
slow        651         2.222 to 2.224 ns   296 to 361 ps      357 to 420
typ         259         1.416 to 1.419 ns   191 to 234 ps      226 to 247
fast        489         0.856 to 0.918 ns   107 to 135 ps      139 to 148
slow_ocv    651         2.307 to 2.334 ns   313 to 378 ps      357 to 420
fast_ocv    490         0.816 to 0.874 ns   113 to 132 ps      136 to 148
==========  ==========  ==================  =================  ==========

The check (e6fb901) now accepts a violation at exactly these flops when its
clock edge falls from a CS rise at the pin to the next CS fall, and fails a
log that holds no CS windows. Violations at any other flop inside a CS window
still count as other violations. The specification gives the argument under
the switch sequence. Neither the design nor the constraints changed.

=====================================  ============  ===========
violations after reset, slow           before        after
=====================================  ============  ===========
at synchroniser inputs                 156           156
at the PHY inputs, old interface on    83            83
at flops held by a MAC reset           3             3
at SPI output flops held by CS         not counted   651
elsewhere                              651           0
result                                 FAIL          PASS
=====================================  ============  ===========

The window was tested on bad input. The stored logs of the build, which hold
no CS windows, fail at every corner on their absence. A copy of the new slow
log with every CS window moved one SCLK period (30.304 ns) later failed with
all 651 violations counted as other, because each edge then falls before its
window opens.

The rerun passes at slow, typ, fast and fast_ocv. The ``slow_ocv`` run still
fails on three setup violations at ``u_core.u_tx_builder.rd_bin[1]``, short
by 66 ps against a 463 ps limit, at 498.431, 751.215 and 1004.023 us, about
6 us after the MAC resets of switches 1 to 3 fell. They are outside every
accepted window and were not traced further.

===================================  =======  =======  =======  ========  ========
figure (3d77269, scored by e6fb901)  slow     typ      fast     slow_ocv  fast_ocv
===================================  =======  =======  =======  ========  ========
violations at synchroniser inputs    156      75       67       149       60
at the PHY inputs, old interface     83       49       26       81        27
at flops held by a MAC reset         3        0        0        11        0
at SPI output flops held by CS       651      259      489      651       490
elsewhere                            0        0        0        3         0
frames sent / received / counted     33/26/7  33/26/7  33/26/7  33/26/7   33/26/7
run time (s)                         395      394      402      405       413
result                               PASS     PASS     PASS     FAIL      PASS
===================================  =======  =======  =======  ========  ========

Results
-------

Each column is one run of ``make check-mode-switch`` at ee1ef68, and an
earlier run at c2d6ea5, scored again, gave the same figures. Widths are in
ns, high over low.

==================================  ===========  ===========  ===========  ===========  ===========
figure                              slow         typ          fast         slow_ocv     fast_ocv
==================================  ===========  ===========  ===========  ===========  ===========
``mac_tx_clk`` narrowest            10.705 /     10.441 /     10.287 /     10.740 /     10.272 /
                                    9.295        9.559        9.713        9.260        9.728
``mac_rx_clk`` narrowest            10.707 /     10.442 /     10.289 /     10.742 /     10.271 /
                                    9.293        9.558        9.711        9.258        9.729
transmit sink                       10.665 /     10.434 /     10.277 /     10.695 /     10.262 /
                                    9.335        9.566        9.723        9.305        9.738
receive sink                        10.699 /     10.450 /     10.296 /     10.735 /     10.275 /
                                    9.301        9.550        9.704        9.265        9.725
frames sent by the PHY              33           33           33           40           33
received (``RX_FRAMES``)            26           26           26           34           26
counted (``RX_SWITCH_DROPS``)       7            7            7            6            7
bytes delivered, socket / peer      17,520 /     17,520 /     17,520 /     16,384 /     17,520 /
                                    5,500        5,500        5,500        1,500        5,500
violations at synchroniser inputs   125          82           65           173          57
at the PHY inputs, old interface    69           53           30           104          27
at flops held by a MAC reset        3            0            0            0            2
elsewhere                           0            0            0            0            0
run time (s)                        368          342          330          459          326
result                              PASS         PASS         PASS         FAIL         PASS
==================================  ===========  ===========  ===========  ===========  ===========

The limit is 9 ns on every pulse. The narrowest pulses are the low phases
of the 50 MHz reference in steady RMII, not pulses at a switch. The first
switch took 143 us because the ring emptied first, and the other four took
38 us each. In the passing runs the first counted three frames and each
other switch one,
exactly the frames whose preamble started before the switch ended. The
violations at the PHY input flops all fall in the windows where a frame
started on the old interface goes on after the switch, and the rest are at
the first stages of synchronisers.

The ``slow_ocv`` run fails. Every frame that the chip sent on RMII reached
the bench's PHY with a bad FCS (37 frames), while MII frames were good. The
PHY model samples ``phy_txd`` on the falling edge of ``rmii_refclk``, 10 ns
after the edge that launches it, but *Meerkat-TOE interface* lets the
outputs change until 12 ns after it. In the routed layout ``phy_txd[1]``,
through its hold buffer and the 10 pF pad, arrives 10.252 ns
after the edge at slow with the late derate (the flow's final setup report,
slack 1.148 ns against the 12 ns), and 9.76 ns without it, which the plain
slow run passed. The other misses of that run (a transmit frame 7.48 us
after the line went quiet in the fourth switch, one switch drop fewer than
frames in flight, and bytes short at both ends) followed those frames and
were not traced further. By the flow's timing the chip meets its interface
there. Sampling RMII transmit data at 12 ns in the PHY model
would remove the miss, and that model is shared by every bench.

Scan input checks
-----------------

The first runs reported violations outside the synchronisers at
``u_ip_sum.fold[6]``, ``u_spi.frame_odd``, ``u_rxmux.enable_rmii`` and
``u_rst_mactx.sync_q2``, which went away once the checks of the scan inputs
were left out, so they came from ``SCD``. In the functional modes
``scan_en`` is low and the constraints disable that arc, so the SDF script
leaves out the checks of ``SCD`` and ``SCE`` (180,522 at slow).

Failing input
-------------

We forced the gate enable of the receive mux's MII gate high in a copy of
the netlist (``u_clocks.u_rxmux.u_gate_mii``, ``GATE`` tied to 1) and ran
the check's script on it at slow and fast at ee1ef68, as ``MSW_NETLIST``
does. It failed at both, with the reset windows accepted:

=====================================  ====================  ====================
figure                                 slow                  fast
=====================================  ====================  ====================
``mac_rx_clk`` narrowest low           0.216 ns              0.088 ns
pulses under 9 ns at ``mac_rx_clk``    77,298                78,382
frames sent / received / counted       45 / 12 / 8           45 / 12 / 8
bytes delivered to the socket          1,460 of 17,520       1,460 of 17,520
``RX_FCS_ERRORS``                      25                    25
at flops held by a MAC reset           229                   42
other timing-check violations          11,504                2,644
=====================================  ====================  ====================

``mac_tx_clk`` kept its figures. The accepted violations are width checks
of the runts while the MAC reset held the flops, and the runts at the mux
output are counted apart from them. The windows themselves were tested by
scoring a copy of the slow log with the first receive window moved to start
at 322.948100 us, after the edge that ``stg_wdata[10]`` and ``[11]`` sampled.
Both then counted as other violations and the check failed, while
``word_acc[29]``, sampled at 322.948262 us, stayed accepted. A copy without
the transmit windows failed on their absence.

Not checked
-----------

* On-chip variation as sign-off applies it. The ``_ocv`` files scale every
  delay alike, so launch and capture paths move together and only the
  placement of asynchronous events against the clocks changes.
* The memories' inputs. Their functional models have no timing checks, so
  the 13,581 conditional checks at their pins were not applied. Their
  clock-to-output delays were applied at the pins.
* The output enable of the four ``spi_io`` pads. The pad model has no such
  arc, so these four delays were not applied and the pads turn at once.
* A CS rise away from the last SCLK fall. The bench's host always raises CS
  at that fall, so the SPI output flops' windows were seen at that phase only.
* 10 Mb/s beyond the one switch of the ``speed10`` run on the netlist
  (``speed10_netlist.rst``), a board without MII clocks, and a switch while
  ``rst_n`` or a soft reset is active.
* Pulse widths at the other sinks of the MAC trees, and anything before the
  first ``rst_n`` release, while ``test_mode`` puts ``clk_sys`` through the
  test muxes.
* Drivers without extracted wire. The SDF sessions report 99 drivers
  without it and 37 with part of it, which get bare pin-to-pin delays.

Layout of the whole run at b8c0815
----------------------------------

The check with main's scripts (79439d9) ran again on the layout of the whole
run at b8c0815, which sign-off ran with the scripts of that commit, before
the SPI windows were accepted:

===============================  =======  =======  =======  ========  ========
figure                           slow     typ      fast     slow_ocv  fast_ocv
===============================  =======  =======  =======  ========  ========
narrowest pulse, ns              9.311    9.570    9.716    9.279     9.731
frames sent, received, dropped   33/26/7  33/26/7  33/26/7  33/26/7   33/26/7
held by a MAC reset              3        0        0        11        0
SPI output flops held by CS      651      259      489      651       490
elsewhere                        0        0        0        3         0
result                           PASS     PASS     PASS     FAIL      PASS
===============================  =======  =======  =======  ========  ========

Every dropped frame was counted. The three violations at slow with the
delays scaled by 1.05 are setup checks at ``u_core.u_tx_builder.rd_bin[1]``,
5.2 ns after the MAC resets of switches 1 to 3 began (the time stamps read
498.430601, 751.214601 and 1004.022601 us; an earlier reading of about 6 us
was wrong). They are traced below.

The read-pointer violations traced
----------------------------------

Each switch asserts the transmit crossing's core-side reset at a core edge,
from ``u_core.u_mode_ctrl.tx_side_rst_q``, in the same cycle as the MAC
transmit reset request. The reset clears the ten Gray-count synchronisers of
the transmit ring (``g_rd_sync``), and ``rd_bin`` decodes their outputs
through a chain of up to nine XOR gates. The timer's reports on the layout of
the whole run at b8c0815, at slow with sign-off's slow parasitics, give the
pieces:

* reset flop's clock pin 2.567 ns after the core edge; reset at
  ``rd_bin[1]``'s ``RESET_B`` at 4.630 ns (the fastest path; the reset tree
  is eight cells from the flop);
* the decode from ``g_rd_sync[9].u_sync.sync_q2`` to ``rd_bin[1]``'s ``D``:
  0.935 ns clock-to-output and 4.687 ns of XOR gates and one buffer, with
  1.657 ns of setup slack as a clock-to-clock path;
* ``rd_bin[1]``'s clock pin at 2.994 ns after each edge.

Launched by the reset instead of a clock, the same decode reaches ``D``
about 0.4 ns before the next edge at ``rd_bin[1]``, inside its 0.463 ns setup
window at slow scaled by 1.05, which is what the simulation reported. The
timer does not time a path through a flop's reset-to-output arc (neither the
router's timer nor the open one with ``sta_preset_clr_arcs_enabled`` found
the path), so only the simulation sees it. ``rd_bin[1]``'s own reset pin fell
about 2 ns after the reset flop's edge, some 6 ns before that edge, and holds
it until the release: the sampled value is never used. No flop outside the
reset's own flops, and no flop at any other corner, saw a violation from this
reset.

The check therefore accepts a violation at a flop of the two core-side
crossing resets only while that flop's own reset pin is low at the clock
edge. The script finds the flops in the netlist by following each reset's
buffer tree from the output of its test bypass mux to the ``RESET_B`` pins
(72 flops: 60 of the transmit ring's pointers and synchronisers, 12 on the
receive side), and the bench writes every low window of each pin. With the
three windows of ``rd_bin[1]`` taken out of the slow x1.05 log, the check
scored again fails on the three violations (``MSW_SCORE_ONLY=1``).

The check with these scripts, all five corners at once (about 7.5 minutes
each), on the layout of the whole run at b8c0815:

=====================================  =======  =======  =======  ========  ========
figure                                 slow     typ      fast     slow_ocv  fast_ocv
=====================================  =======  =======  =======  ========  ========
narrowest pulse, ns                    9.311    9.570    9.716    9.279     9.731
frames sent, received, dropped         33/26/7  33/26/7  33/26/7  33/26/7   33/26/7
held by a MAC reset                    3        0        0        11        0
held by a core-side crossing reset     0        0        0        3         0
SPI output flops held by CS            651      259      489      651       490
elsewhere                              0        0        0        0         0
result                                 PASS     PASS     PASS     PASS      PASS
=====================================  =======  =======  =======  ========  ========

Weakness: the reset's assertion also reaches flops that it does not hold
(``used`` and ``tx_idle`` read ``rd_bin`` and ``wr_ptr``), on paths that no
timer checks; in this run they met their setup windows at every corner,
which the simulation shows at these five corners only.
