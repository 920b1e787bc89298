The speed10 run on the routed netlist
=====================================

The bench's ``speed10`` run (10 Mb/s on MII with the 2.5 MHz MII clocks, a
switch to RMII while a maximum frame is on the line, then ICMP and TCP on
RMII at 10 Mb/s) ran on the netlist written from the layout of the whole
run at b8c0815, with the layout's delays, at the five corners of the
mode-switch check. The run is the mode-switch bench with ``+speed10``
(``make check-speed10``, scripts of e1f0e2b), so the same monitors watch
the mux outputs and the same judgement applies to the timing checks
(*Mode-switch simulation of the routed layout*, in this folder). The run checks its
own frames: every frame whole at 10 Mb/s, the maximum frame on the line at
the switch leaves whole at 1518 bytes, the segment queued behind it leaves
before the switch ends, no frame cut, gaps of at least 96 bit times, the
echo reply on RMII and the TCP stream byte for byte.

Result
------

``PASS speed10`` at every corner, each run about 4.5 minutes, all five at
once. Every cell of the netlist was annotated at each corner and the
simulator read the files without a parse error.

=====================================  =======  =======  =======  ========  ========
figure                                 slow     typ      fast     slow_ocv  fast_ocv
=====================================  =======  =======  =======  ========  ========
the run's checks, misses               36, 0    36, 0    36, 0    36, 0     36, 0
narrowest pulse, ns                    9.311    9.570    9.716    9.279     9.731
at synchroniser inputs                 40       25       13       51        11
at the PHY inputs, old interface on    0        0        0        0         0
held by a MAC reset                    0        0        0        0         0
held by a core-side crossing reset     0        0        0        0         0
SPI output flops held by CS            324      110      222      324       221
elsewhere                              0        0        0        0         0
=====================================  =======  =======  =======  ========  ========

The switch took 1225.4 us from the CONTROL write at slow, since the maximum
frame and the segment behind it leave at 10 Mb/s first. The narrowest pulse
at every corner is the RMII reference clock's low phase after the switch
(the same pad asymmetry as in the mode-switch check), at 1756.67 us.

The script was seen to fail on a bad input: with the CS windows after
1000 us removed from the slow log and the log scored again
(``MSW_SCORE_ONLY=1``), it fails on 63 violations at the SPI output flops.

Not checked
-----------

The same items as the mode-switch check leaves out (on-chip variation per
path, the memories' timing checks, the ``spi_io`` output enables), and one
switch only, in one direction.
