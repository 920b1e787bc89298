Faults planted for the own checks and the review runs
=====================================================

Every own check and every design review finding that a bench run covers
now has a ``[[fault]]`` entry in the sign-off configuration, so that a
sign-off run shows each of them catching a fault. A fault on an own check
damages a copy of a built file, or the constraints, and runs the check's
make target. A fault on a review finding is a small RTL patch that brings
back the failing case of the finding, for the bench check. The patches and
the two editing scripts are in ``tests/faults``.

We planted every fault by hand in a clone of the tree at aafff91 with the
new files, and ran its check once with the fault and once without it.
Layout and netlist come from a full build of aafff91: ``final.def``
(SHA-256 bcd75dca), ``5_post_cts.def`` (30977152), ``3_place.def``
(4aa5d1da) and the synthesised netlist (bc023fbc). Times are wall clock on
two cores.

Own checks
----------

Each fault uses the cheapest layout that its check reads. The clock checks
run at ``mii`` and the typical corner on the layout after the tree stage,
with wires estimated from placement, because the routed layout still misses
the ``scan_shift`` tree at slow. The spacing, utilisation and scan checks
read the placed layout, and the hold check the routed one.

===========================  ============================================  ========================  =========================  ======
fault                        what it plants                                clean                     with the fault             time
===========================  ============================================  ========================  =========================  ======
``clock_leaf_delay``         the 304 buffers of one tap of the core tree   ``clk_sys`` 2.511 ns,     3.748 ns, skew 1.654 ns,   30 s
                             made delay cells                              skew 0.417 ns, PASS       FAIL
``clock_slew_limit``         a 0.3 ns clock-path slew limit on             no limit, nothing         24 of 38,393 pins over,    20 s
                             ``clk_sys`` in the ``mii`` constraints        measured, PASS            worst 0.512 ns, FAIL
``hold_delay_cells``         every buffer of the routed layout made a      1.819%, PASS              18.422%, FAIL              10 s
                             delay cell
``utilisation_row``          one more row 20 um from the die edge          66.45%, 5.850 mm2, PASS   55.34%, 7.025 mm2, FAIL    2 s
``tm2_wire_by_ring``         a 2 um TopMetal2 line 3 um from the south     0 places, PASS            1 place, 3.00 um apart     3 s
                             core ring over 200 um                                                   over 200 um, FAIL
``tm2_wide_wire_by_ring``    the same line 8 um wide                       0 places, PASS            1 place, 3.00 um apart     3 s
                                                                                                     over 200 um, FAIL
``four_state_pad_unknown``   the pad input of ``phy_tx_en`` unknown        0 of 750 samples          750 of 750 unknown, FAIL   1 s
                                                                           unknown, PASS
``scan_input_tied``          the scan input of one flop of chain 3 tied    every chain whole, PASS   chain 3 one stage long,    9 s
                             high                                                                    130 of 257 bits wrong,
                                                                                                     FAIL
``mode_switch_gate_open``    the MII gate of the receive clock mux held    FAIL (3 setup             narrowest ``mac_rx_clk``   12 min
                             open                                          violations at slow)       pulse 0.216 ns, 33 of 45
                                                                                                     frames dropped, FAIL
``equivalence_lost_reset``   the flop that drives ``phy_tx_en`` without    proved in 110 s, PASS     not equivalent, FAIL       8 s
                             its reset
===========================  ============================================  ========================  =========================  ======

The first scan fault left the scan input open. The check then stopped
before the simulation, because the netlist had one scan flop fewer than
the stitch report lists. A tied input keeps the count, so the simulation
itself must find the broken chain.

The first equivalence fault made the netlist's first NAND gate a NOR. The
check had no answer after 30 minutes and was stopped, as in the record of
the placed layout. A lost reset on an output flop is answered at once.

The mode-switch fault runs only at a release. The check takes 10 to 12
minutes on two cores, and its clean copy fails until the three setup
violations at slow in the open items are answered, so sign-off cannot yet
call the fault caught.

The TopMetal2 check first missed the 8 um line. It measured every line
against the wide parts of the layer, and there the new line's own side
shielded it from the ring, so two wide lines were never paired. The check
now measures the merged layer against itself and keeps the stretch of each
pair that lies on the side of a wide part (72c0207). The row above was
measured with that version on the same ``3_place.def``. The routed
``final.def`` of aafff91 fails the check in both versions, with two signal
wires 2 um wide 3.34 um above the south core ring over 394 um and 305 um
(nets ``net36155`` and ``net41951``).

Design review findings
----------------------

Each patch is applied to the RTL alone, and the named run of the top-level
testbench must fail. Runs were built and run with ``make bench-NAME``. Every
named run passed without its patch.

=======  ===============================  ===============  ===========================================================
finding  fault                            run              first miss with the fault
=======  ===============================  ===============  ===========================================================
R1       ``r1_speculative_payload``       ``review_rx``    socket 0 received byte 0 is b6, peer sent a6
R2       ``r2_sclk_reset_sync``           ``review_spi``   first READ 3 us after rst_n: status 25
R3       ``r3_handoff_cleared_by_cs``     ``review_spi``   MAC_LO reads 00000000 after a 6-byte write
R4       ``r4_prefetch_tag_ignored``      ``review_spi``   MAC_LO reads 00000000 after a 6-byte write
R5       ``r5_listener_first``            ``review_rx``    socket 1 delivered 0 of 1500 bytes
R9       ``r9_host_behind_parser``        ``review_spi``   READ at 101010 answered status 25
S1       ``s1_rst_answers_rst``           ``review_rx``    the RST responder's assertion, asked to answer a RST
S2       ``s2_not_ready_no_cs``           ``review_spi``   STATUS from before the end of a core reset read a5
S3       ``s3_crossing_half_reset``       ``mode_switch``  27 frames sent, 20 received and 5 counted as switch drops
S4       ``s4_core_reset_keeps_mac_tx``   ``resets``       a 590-byte frame of stale ring data on the line
S5       ``s5_no_probe_timer``            ``retransmit``   0 zero-window probes with a retry limit of 1
=======  ===============================  ===============  ===========================================================

R6, R7, R8, R10 and R11 are covered by layout runs (the own clock, hold,
mode-switch and scan shift checks, and the sign-off clock, slack and
electrical checks), and have no patch here.

The bench writes its first MAC address with CS 15 ns after the last edge,
which is the case of R3, and reads it back. With R4's fault that read
returns a line that an earlier read left in the prefetch FIFO. Both faults
are therefore caught at bring-up, before the run reaches its own R3 and R4
steps.

Two other patches were tried first and are not kept, because their runs
passed. A switch that skips the parser's drain is safe while the crossing
reset aborts the parser and counts its frames, so S3 now resets the two
halves of the receive crossing apart instead. Dropping the timer at a
``TX_WR_PTR`` write behind a zero window did not stop the probes, because
the ACK that closed the window arms it as well, and S5 now drops that
one.

R9 and S2
---------

The first version of ``review_spi`` passed with both patches. Its R9 reads
waited until 118 us after the start of the last frame, but read that start
before the new frame's start was recorded, so they ran early in the
segment. In a copy of the faulty RTL with a probe on the parser's drained
flag, the parse of the maximum segment ran from 929.4 to 932.6 us and no
host request fell inside it. In its S2 transfers the 2 us core reset ended
in the data phase, where the misaligned decode finds no command.

From ba960ee the run reaches both cases at the pins:

* R9. The run takes the start of the 1460-byte segment's own frame from
  the PHY model and adds the frame's time on the line. It then reads 8
  bytes of socket 1 back to back from 2 us before the end of that frame
  to 8 us after it. With the patch, the third and fourth reads, which
  ended 2.25 and 3.69 us after the frame, were answered ``25``.
* S2. The write to ``RESET`` starts on a ``clk_sys`` edge, so the reset
  ends on the same SCLK edge of every following transfer. That transfer's
  CS falls four SCLK cycles before the earliest end the interface allows.
  A STATUS of 32 bytes must read ``25`` in every byte. Four writes then
  repeat ``02 10``, one in each nibble phase, so that a decode starting on
  any edge finds a WRITE to ``100210`` in one of them, and the buffer
  there must keep its contents. With the patch the STATUS read ``A5`` from
  its third byte, and the writes changed the buffer.

Both faults were run with ``make bench-review_spi`` on a copy of ba960ee
with the patch applied, and the run passed on ba960ee itself. ``make
bench`` passed all 11 runs there, and ``review_spi`` also passed from
random and all-ones states.

The R9 patch also fails the ``tcp`` run, on the host register unit's
assertion that a write line arrived with its pending entry full, because
host writes now wait for the parser as well.

Sign-off run
------------

We ran the faults check alone on 07e0f1b, with the build above in the build
folder, on two cores. It took 537 s and passed 17 of its 20 items. The
mode-switch fault was left out as a release fault::

    FAIL  faults       17 of 20 items passed, 537 s
            fail r9_host_behind_parser: no item of bench:run/test=review_spi went from pass to fail
            fail s2_not_ready_no_cs: no item of bench:run/test=review_spi went from pass to fail
            fail tm2_wide_wire_by_ring: the command exited with 0 and did not print 'FAIL tm2_spacing'
            note: 1 faults are planted only at a release

The three misses are the ones above. A first run named the bench items
``test=NAME``, and every review fault failed it although its run failed,
because the bench check names each item ``run/test=NAME``.

Open
----

* The faults check has not been run again since the TopMetal2 check was
  changed, nor since ``review_spi`` reaches R9 and S2, so the run above
  still lists both as misses.
* The router places signal wires on TopMetal2 closer than 5 um to the
  core ring, which the routed layout of aafff91 shows twice.
* The mode-switch fault has been seen failing, but sign-off will call it
  caught only once the clean layout passes the mode-switch check.
* The faults name a tree tap, two flops and a mux gate of the
  current build. A new layout or synthesis that renames them makes the
  fault's build stop with no such instance, which fails the entry.
