First whole sign-off
====================

The first whole sign-off run took the first routed layout (the layout
flow's ``final.def`` of 12:10, SHA-256 27e1cb17, from the tree, routing and
ECO stages that were committed later in 33b4dbd) and the synthesised netlist
of the same hour. Both predate the RTL fixes of the afternoon (the reset
bypass cells of 12fb752, the Yosys-safe part-selects of c60f81d and
c269e73, the review answers L4, L8 and L12), so the ``rtl`` check found the
layout older than the RTL. No GDS existed yet, so ``drc`` and ``lvs`` could
not run. The run took 29 minutes on 8 cores.

Verdict
-------

``SIGNOFF FAIL``: 20 checks passed; ``mutants``, ``gatesim``, ``rtl``,
``crossings``, ``drc``, ``lvs``, ``slack``, ``clocks``, ``electrical`` and
``record`` failed. The lines that decided it::

    FAIL  slack        58 of 63 items passed
        fail setup/mii/slow_1p08V_125C: -0.24895 ns, u_core.u_rx_parser.u_fetch.queue_rd[0]
             to u_core.u_rx_parser.u_match.exact_vec[3]; 15 of 24375 endpoints miss, by 2.158 ns in all
        fail hold/mii/fast_1p32V_m40C: -0.035121 ns, u_core.u_param_port.ram_wdata[39]
             to u_core.u_params.u_macro/A_DIN[39]; 1 of 24308 endpoints miss
    FAIL  electrical   19 of 28 items passed
        fail capacitance/mii/slow_1p08V_125C: 7 pins over; worst u_pad_spi_io0/pad 1.039e+04 fF (at most 1e+04)
    FAIL  clocks       23 of 24 items passed
        fail port_skew/scan_shift/slow_1p08V_125C/clk_sys: 1.2887 ns (at most 1.2)
    FAIL  crossings    15 of 18 items passed
        fail reset/rst_n: rst_n to u_clocks.u_rxmux.enable_mii: stage 1 of 2 ... and 16137 more
        fail synchroniser/u_core.u_mode_ctrl.sel_mii: ... sync_q1 ... feeds scan_lockup_0_1
    ERROR mutants      with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it
    FAIL  gatesim      fail synth/test=speed10 and final/test=speed10 from every start
    FAIL  rtl          13780 of 22400 registers' next states differ from the RTL

Figures: 84,736 synthesised cells, die 10.03 mm2, core 5.884 mm2, cell area
2.628 mm2, 11.5 m of signal wire, 80 mW on the workload (27 mW of clock),
static drop 0.41% (4.9 mV), setup slack -0.249 ns, hold slack -0.035 ns.

Diagnosis and what followed
---------------------------

* ``mutants``: Yosys writes a write through a part-select with a variable
  base as a select with a negative start, which the simulator misreads, so
  every host write arrived as zero. Fixed in c60f81d and c269e73; all
  eleven runs pass on the RTL as Yosys reads it.
* ``crossings``, reset: the layout's netlist predates 12fb752, whose
  single-cell reset bypass removes the consensus term that carried
  ``rst_n`` past the select. A run of the check on the fixed netlist passed
  in every mode.
* ``crossings``, synchroniser: the scan stitch put lockup latches behind
  the first stages of mux synchronisers. That is a fault of the stitch
  stage, still open.
* ``electrical``: the four ``spi_io`` pad pins see 10.39 pF against the
  bidirectional pad's 10 pF table (R10 of the review), plus three more pins
  at slow.
* ``slack``: the setup miss is the parser's 4-tuple compare, the known risk
  of the requirements; the hold miss is one parameter RAM input at fast.
* ``clocks``: in ``scan_shift`` the MAC receive registers on port paths sit
  1.29 ns ahead of the mean, the missing scan-only delay branch (R7).
* ``gatesim``: ``speed10`` on both netlists, which predate 2bc0e15 (the
  switch wait at 10 Mb/s).
* ``record``: ``runs/signoff.csv`` is written by a run with ``--record``.
