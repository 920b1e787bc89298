Load on the spi_io pins
=======================

The whole sign-off run at b2d460d failed the electrical check on the four
``spi_io`` pins and on nothing else::

    OPEN  electrical   19 of 28 items passed
        fail capacitance/*: the four spi_io pad pins, 10.39 pF at slow (at most 10 pF)

Each pin carries the 10 pF board load of ``constraints/board.sdc`` and the
pad pin's own capacitance. The timer takes the upper end of the pin's
capacitance ranges in a max analysis, 0.385 pF rising and 0.388 pF falling
at slow against the nominal 0.366 pF, so the falling load is the 10.39 pF
of the report. Sign-off holds a pad pin that is listed as a board load to
the range of its tables instead of its ``max_capacitance``, and the tables
of ``sg13g2_IOPadInOut30mA`` stop at 10 pF. This is design review finding
R10.

Kit pads
--------

We read every cell of the kit's I/O library whose ``pad`` pin is
bidirectional, at the two corners that sign-off times (files
``sg13g2_io_slow_1p08V_3p0V_125C.lib`` and
``sg13g2_io_fast_1p32V_3p6V_m40C.lib`` in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib``). The largest index is the
last load point of the ``cell_rise``, ``cell_fall``, ``rise_transition``
and ``fall_transition`` tables on the pad pin. A pad serves when it has a
core driver and both limits reach the board load plus the upper end of its
own capacitance. A pin without a capacitance takes the library's default
for an inout pin.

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
the pad's own capacitance as the timer takes it, for the fastest and
slowest input edge that the tables hold. Every figure is extrapolated
beyond the 10 pF column, linearly from the 7 and 10 pF columns, as the
timer extends a table. The step is 0.39 pF, 13% of the last column
interval.

=============================  ==================  ==================
figure                         slow                fast
=============================  ==================  ==================
load at the pin, script        10.385, 10.388 pF   10.362, 10.363 pF
load at the pin, sign-off      10.39 pF            not reported
``c2p`` to pin, delay          4.05 to 4.50 ns     1.51 to 1.96 ns
``c2p`` to pin, slew           2.51 to 2.56 ns     1.21 to 1.22 ns
``c2p_en`` to pin, delay       3.65 to 4.42 ns     1.31 to 1.99 ns
=============================  ==================  ==================

We checked the script against the timer (OpenSTA) on a netlist of the lone
pad with 10 pF on its pin, with the same edge at ``c2p`` and ``c2p_en``.
It reads the same loads and delays to the picosecond (columns: load, slew,
delay)::

    slow, 0.02 ns, rise   10.385    2.512    4.212    4.212 ^ u_pad/pad (sg13g2_IOPadInOut30mA)
    slow, 0.02 ns, fall   10.388    3.400    4.048    4.048 v u_pad/pad (sg13g2_IOPadInOut30mA)
    slow, 2.5 ns, rise    10.385    2.599    4.442    4.442 ^ u_pad/pad (sg13g2_IOPadInOut30mA)
    slow, 2.5 ns, fall    10.388    3.845    4.495    4.495 v u_pad/pad (sg13g2_IOPadInOut30mA)
    fast, 0.02 ns, rise   10.362    1.212    1.866    1.866 ^ u_pad/pad (sg13g2_IOPadInOut30mA)
    fast, 0.02 ns, fall   10.363    1.274    1.513    1.513 v u_pad/pad (sg13g2_IOPadInOut30mA)
    fast, 2.5 ns, rise    10.362    1.212    1.961    1.961 ^ u_pad/pad (sg13g2_IOPadInOut30mA)
    fast, 2.5 ns, fall    10.363    1.537    1.806    1.806 v u_pad/pad (sg13g2_IOPadInOut30mA)

The timer's slew differs, because it takes the worst slew over every arc
into the pin, the arcs of ``c2p_en`` included. The disable arc's transition
tables repeat its delay tables, so at slow the timer gives a falling slew
of 3.40 to 3.85 ns, where the driven edge in the table above is 2.55 to
2.56 ns. The sign-off slew check passed on these pins in the run at
b2d460d.

What was not checked:

* The extrapolation was not compared against a circuit simulation of the
  pad, only against the timer's own extension of the tables.
* The slews at ``c2p`` and ``c2p_en`` in the routed layout were not read,
  so the figures are given over the whole range of the tables.
* The flow reads the platform's copy of the I/O Liberty. Its tables for
  these cells are the same (the script gives the same rows on it), and it
  lacks only ``sg13g2_IOPadAnalog``.
* The input side of the pin (its ``p2c`` arc) does not depend on the board
  load and is not listed.
* The script stops with an error on a library without a bidirectional pad
  (tried on the standard-cell Liberty), on a pad without an inout pin
  (``sg13g2_IOPadOut30mA``) and on an arc that lacks a table (a copy of the
  slow library with one ``fall_transition`` renamed).
