Load on the spi_io pins
=======================

The whole sign-off run at b2d460d failed the electrical check on the four
``spi_io`` pins and on nothing else::

    OPEN  electrical   19 of 28 items passed
        fail capacitance/*: the four spi_io pad pins, 10.39 pF at slow (at most 10 pF)

Each pin carries the 10 pF board load of ``constraints/board.sdc``, the pad
pin's own capacitance and its short wire to the bond pad. Sign-off holds a
pad pin that is listed as a board load to the range of its tables instead
of its ``max_capacitance``, and the tables of ``sg13g2_IOPadInOut30mA``
stop at 10 pF. This is design review finding R10.

Kit pads
--------

We read every cell of the kit's I/O library whose ``pad`` pin is
bidirectional, at the two corners that sign-off times (files
``sg13g2_io_slow_1p08V_3p0V_125C.lib`` and
``sg13g2_io_fast_1p32V_3p6V_m40C.lib`` in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib``). The largest index is the
last load point of the ``cell_rise``, ``cell_fall``, ``rise_transition``
and ``fall_transition`` tables on the pad pin. A pad serves when it has a
core driver and both limits reach the board load plus its own capacitance.

The tables below are written by ``scripts/pad_load.py`` (the command is at
the head of ``spi_io_load_tables.rst``).

.. include:: spi_io_load_tables.rst

No pad serves. The three digital pads all stop at 10 pF, and their
``max_capacitance`` at slow is far lower (0.60 to 2.19 pF).
``sg13g2_IOPadAnalog`` has wide limits, but it is a direct connection to
the core with placeholder tables and has no output driver or input
buffer. The tri-state output pads also stop at 10 pF, and only the
two-state ``sg13g2_IOPadOut30mA`` has tables to 30 pF, which cannot release
the line. The row of ``signoff/pending`` therefore stays, with the kit's
10 pF table limit as its reason.

Figures at the board load
-------------------------

The second table gives the pin's delay and 10% to 90% slew at 10 pF plus
the pad's own capacitance, for the fastest and slowest edge at ``c2p`` that
the tables hold. Every figure is extrapolated beyond the 10 pF column,
linearly from the 7 and 10 pF columns, as the timer extends a table. The
step is 0.37 pF, about 12% of the last column interval.

=============================  ==================  ==================
figure                         slow                fast
=============================  ==================  ==================
load at the pin, tables        10.366 pF           10.345 pF
load at the pin, sign-off      10.39 pF            not reported
``c2p`` to pin, delay          4.05 to 4.49 ns     1.51 to 1.96 ns
``c2p`` to pin, slew           2.51 to 2.56 ns     1.21 to 1.22 ns
``c2p_en`` to pin, delay       3.65 to 4.41 ns     1.31 to 1.99 ns
=============================  ==================  ==================

What was not checked:

* The extrapolation was not compared against a circuit simulation of the
  pad.
* The flow reads the platform's copy of the I/O Liberty. Its tables for
  these cells are the same (the script gives the same rows on it), and it
  lacks only ``sg13g2_IOPadAnalog``.
* The input side of the pin (its ``p2c`` arc) does not depend on the board
  load and is not listed.
