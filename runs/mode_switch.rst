Mode-switch simulation of the routed layout
===========================================

We simulated the routed layout of ``route_leaves`` (5d8ce29, ``final.def``
SHA-256 425679ae) with the delays of its own wires, through five interface
switches under traffic. ``make check-mode-switch`` writes the netlist from
the DEF without the physical cells and one SDF a corner from the flow's
extraction of the same DEF. The slow corner (1.08 V, 125 C, capacitance
x1.12) is read at its maximum delays and the fast corner (1.32 V, -40 C,
x0.88, memories at their -55 C view) at its minimum. Neither includes the
constraints' derates. At afada9a both corners ran at once and took 341 s
and 320 s, and the whole target 450 s, so the traffic was not shortened.

The bench (``tests/mode_switch_tb.sv``) uses the packages of the top-level
testbench. After bring-up on MII it switches to RMII, MII, RMII, MII and
RMII. Before each ``CONTROL`` write a maximum frame has been on the line
for 10 us, and at the first write the transmit ring still holds frames.
Every pulse is measured from the first ``rst_n`` release on, at the OR cell
of each glitch-free mux and at one flop behind each MAC tree
(``u_mac_tx.divider[0]`` and ``u_mac_rx.dv_q``).

Results
-------

=====================================  ====================  ====================
figure                                 slow                  fast
=====================================  ====================  ====================
``mac_tx_clk`` narrowest high / low    10.705 / 9.295 ns     10.289 / 9.711 ns
``mac_rx_clk`` narrowest high / low    10.706 / 9.294 ns     10.288 / 9.712 ns
transmit sink, high / low              10.533 / 9.467 ns     10.225 / 9.775 ns
receive sink, high / low               10.727 / 9.273 ns     10.304 / 9.696 ns
frames sent by the PHY                 33                    33
received (``RX_FRAMES``)               26                    26
dropped, in flight at a switch         7                     7
counted (``RX_SWITCH_DROPS``)          7                     7
bytes delivered, both ways             17,520 and 5,500      17,520 and 5,500
violations at synchroniser inputs      161                   51
violations at the PHY inputs           74                    21
other timing-check violations          0                     0
result                                 PASS                  PASS
=====================================  ====================  ====================

The limit is 9 ns on every pulse. The narrowest pulses are the low phases
of the 50 MHz reference in steady RMII, not pulses at a switch. The input
pad delays the falling edge by 0.83 to 0.86 ns and the rising edge by
0.17 ns at slow, which leaves 9.29 ns at the mux output, as the design
review expected. The receive tree takes another 21 ps off the low phase
and the transmit tree adds 0.17 ns to it. The first switch took 143 us
because the ring emptied first, and the other four took 38 us each. The
first counted three frames and each other switch one, exactly the frames
whose preamble started before the switch ended.

The frame in flight at a switch is longer than the switch, so after the
switch it goes on at the old interface and the new clock samples it. The
74 and 21 violations at the PHY input flops all fall in those windows,
and the rest are at the first stages of synchronisers.

Scan input checks
-----------------

The first runs reported 85 violations at slow and 25 at fast outside the
synchronisers. Besides the PHY inputs they were setup checks at
``u_ip_sum.fold[6]``, ``u_spi.frame_odd``, ``u_rxmux.enable_rmii`` and
``u_rst_mactx.sync_q2``. The report does not name the data pin, but all of
them went away once the checks of the scan inputs were left out, so they
came from ``SCD``, which the scan chain feeds from flops of other clocks.
In the functional modes ``scan_en`` is low and the constraints disable
that arc, so the SDF script now leaves out the 183,356 checks of ``SCD``
and ``SCE``.

Failing input
-------------

We forced the gate enable of the receive mux's MII gate high in a copy of
the netlist (``u_clocks.u_rxmux.u_gate_mii``, ``GATE`` tied to 1) and ran
the same target on it (``MSW_NETLIST``). It failed at both corners:

=====================================  ====================  ====================
figure                                 slow                  fast
=====================================  ====================  ====================
``mac_rx_clk`` narrowest low           0.207 ns              0.086 ns
pulses under 9 ns at ``mac_rx_clk``    78,240                79,237
frames sent / received / counted       44 / 12 / 7           44 / 12 / 7
bytes delivered to the socket          1,460 of 17,520       1,460 of 17,520
other timing-check violations          44,578                12,582
=====================================  ====================  ====================

``mac_tx_clk`` kept its figures. The bench also listed 25 FCS errors,
drop counts that did not match the frames in flight at two switches, and
at the same two switches a transmit frame that started about 8 us after
the line had gone quiet.

Not checked
-----------

* The typical corner, and on-chip variation within a corner.
* The memories' inputs. Their functional models have no timing checks, so
  the 13,581 conditional checks at their pins were not applied. Their
  clock-to-output delays were applied at the pins.
* The output enable of the four ``spi_io`` pads. The pad model has no such
  arc, so these four delays were not applied and the pads turn at once.
* 10 Mb/s, a board without MII clocks, and a switch while ``rst_n`` or a
  soft reset is active.
* Pulse widths at the other sinks of the MAC trees, and anything before the
  first ``rst_n`` release, while ``test_mode`` puts ``clk_sys`` through the
  test muxes.
* Drivers without extracted wire: 96 unconnected write-port outputs of the
  staging memories and two leaf buffers with no sink.
