Core clock through the hierarchy and clock layers at the top
============================================================

The top was rebuilt by make from synthesis to its GDS several times in this
series, each time from the engine's current views. Skew figures come from
``scripts/checks/clock_insertion.tcl`` at the slow corner, run on the flow's
own netlists (the top's ``finish.v`` with the engine's ``dfe_engine.v``) and
on parasitics that the flow extracted from the same layouts. They estimate the
figure that ``make signoff`` measures on sign-off's netlists and parasitics.

Engine views without wire delays
--------------------------------

The first estimate gave 1.478 ns of skew. Two faults stood behind it.

The check counted both clock pins of each burst buffer memory, whose write
port runs on ``clk_fe``: ``all_registers -clock_pins`` lists every clock pin
of a register that the clock reaches. The earliest sink was then a front-end
pin (1.29 ns). The check now keeps only the pins that the judged clock reaches,
with a good and a bad case in ``tests/cases/flat_timing`` (0f43b30).

Flat timing then placed the engines' registers 0.3 to 0.5 ns after the top's
(engines 2.42 to 2.77 ns, top registers 2.03 to 2.48 ns). Inside the engine,
flat timing read 1.47 to 1.64 ns from the engine's root buffer to its
registers, while the engine's Liberty views gave clock tree paths of 0.77 to
1.09 ns::

    engine alone, views session:   u_loop.sym_data[0] clock pin at 1.194 ns, no wire delay anywhere
    flat, u_engine0:               root buffer input 1.093 ns, same pin 2.728 ns

The view sessions extracted the layout, but the extraction hands nothing to
the timer unless its SPEF is read back, so every view was written without wire
delays. ``flow/lib/views.tcl`` now writes and reads the SPEF in each corner's
session (dc661c6). The rebuilt views give clock tree paths of 1.33 to 1.49 ns
at the slow corner and 0.57 to 0.65 ns at the fast one, and the top's tree,
which balances against them, then clocks the engines with its own registers.

The check also read the 5% derate that the top's constraints set for sign-off
timing, so each early arrival was derated down and each late one up. Its
description says that it uses no derate, and it now takes that derate off
(0f43b30 and the commit after it). Flat timing keeps the 5%.

Clock layers at the top
-----------------------

The top's route stage now calls the engine's clock access stage
(``runs/dfe_engine_clock_layers_1.rst``), which cut the top's count from 2,143
to 25. Of those, 23 were Metal2 wires into the engines' Metal2 clock pins: the
abstract closes Metal4 over the engine, so the router came in on Metal2 from
the spine. The engine's clock pin now stands on Metal4, 0.96 um east of its
reserved track (d465f71), and the top reaches it on Metal4. 15 pieces of 0.2 to
1.2 um remain on 13 nets. The stage left five clock cells with a trunk pin that
no move within three sites puts on a free stack track; which of the 15 pieces
sit at those cells was not traced.

Results
-------

================================  ===========  ===========  ===========  ===========
Top rebuilt at                    e244ae6      dc661c6      9300d48      d465f71
================================  ===========  ===========  ===========  ===========
engine views                      no wires     with wires   with wires   Metal4 pin
skew, write pins and derate in    1.478 ns     -            -            -
skew, derate in                   -            0.686 ns     -            -
skew, as the check now counts     -            0.434 ns     -            0.495 ns
insertion, as the check now       -            2.743 ns     -            2.883 ns
  counts
clock layer rule                  2,143        -            25           15
free track rule                   0            -            0            0
router DRC (finish)               0            0            0            0
flow setup slack, func slow       0.845 ns     0.510 ns     0.279 ns     0.376 ns
  (edge-triggered ends)
logic cells (synthesis)           41,391       41,546       41,546       41,546
================================  ===========  ===========  ===========  ===========

A dash marks a figure that was not taken on that build. The first build ran
the flow of e244ae6 with the checks of 6cf0ae3.

The free track rule reads 0 on every one of these tops because the engines'
SRAM outlines are now exempt inside the engine abstracts (6cf0ae3); on the
routed top of ``dfe_top_signoff_1.rst`` it had counted 4,288 pieces there.

Open
----

The 15 clock layer pieces stand in ``signoff/pending``. The skew figures above
are estimates from the flow's extraction; ``make signoff`` measures skew and
insertion on sign-off's netlists and parasitics at both corners.
