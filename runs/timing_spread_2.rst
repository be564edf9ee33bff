Flow against sign-off after release 1.2: hold slack and clock arrivals
======================================================================

The flow after release 1.2 acts on the findings of run ``timing_spread_1``. Every stage times vias with the kit's cut
resistances, the ECO stage runs at both levels, repairs hold to 0.12 ns on the extracted routed wires and reads
the constraints again after extraction, and the route stage gives slow trunk drivers the next buffer size. This
record repeats the measurement of ``timing_spread_1`` on the layouts of run ``signoff_clean_8``, the first clean
build of that flow. Over sign-off's 200 worst hold
endpoints of each scene, the finished database timed as the ECO stage times it now reads -0.004 to +0.024 ns
more slack than sign-off at the top (+0.001 to +0.080 on release 1.2) and -0.004 to +0.013 ns at the engine. At
the fast corner, which binds, the ECO stage's own last reading equals sign-off's worst hold within 0.001 ns at
both levels. The top's
core clock still grows from the clock stage to sign-off, by -0.022 to +0.226 ns per pin at the slow corner
(+0.126 to +0.569 on release 1.2), because long trunks route with more capacitance than the placement estimate
gives them.

Method
------

The layouts are those of run ``signoff_clean_8``, the clean build of commit be08366 (``make signoff`` in an
empty build folder). Its engine is byte for byte that of the later run ``signoff_clean_9`` (finished DEF ``4688d2a9...``, GDS
``ad678f34...``). Its top is not: that run budgets the scan ports in ``func``
differently and stacks one more jogging clock pin (``runs/signoff_clean_8.rst``), and this top failed setup at
``scan_out[2]``, which the hold and clock figures below do not depend on. From that build: each level's ``cts/cts.odb`` and ``finish/finish.odb``, the engine's ``route/route.odb``, each level's
``route/route.log`` and ``eco/hold.txt``, sign-off's SPEF files and per-endpoint tables
(``signoff/LEVEL/timing/MODE/CORNER/sta.tsv``), and the engine's abstract and hand-off timing models, copied
into a build folder of their own. The scripts are in ``scripts/timing`` (commit 3de6eff), and these commands
made every figure below, the engine's once its sign-off had finished and the top's once its own had::

    scripts/timing/run_spread.sh --level dfe_engine build 3
    scripts/timing/run_spread.sh --level dfe_top --show u_burst_buffer build 3

The readings are those of ``timing_spread_1`` with one more, ``flow+sdc``, which times the finished database
exactly as the ECO stage times its own: both corners in one session, the router's extraction with the cut values
that the database carries, capacitance scaled by 1.12 (slow) and 0.88 (fast), then the constraints and the
parasitics read again. Every database of this build carries the kit's values (Via1 to Via4 20 ohm, TopVia1 4,
TopVia2 2.2), as each reading's log shows, so the ``flow`` and ``kit`` readings are equal here and are kept
so that the scripts read both releases alike. Reading both corners in one session changed no slack by as much
as 1 ps against the ``kit+sdc`` reading of one corner a session. Two changes to ``spread_report.py`` (the clock
gates whose names hold brackets, and the summary of each clock's own pins) came after the readings, and the
reports were written again from the same readings.

The scripts were also run on release 1.2's layouts, those of ``timing_spread_1``, as
``scripts/timing/run_spread.sh BUILD 3``. All 130 files of hold slack, clock arrivals, clock gates and nets came
out byte for byte the same as those of ``timing_spread_1``, so reading the parasitics again after the
constraints changes nothing there. The pins to trace are now chosen from sign-off's arrivals (the latest and
earliest register, the latest memory and the latest engine pin). That choice gives the engine's three pins of
``timing_spread_1`` and four others at the top. The resize trials of ``timing_spread_1`` are now an option of
``run_spread.sh`` and were not run.

Two checks of the method hold as before. Sign-off's SPEF read by the router's timer gives sign-off's own slack on
the 200 worst endpoints within 1.5 ps, except two register port inputs at the top's fast corner (0.005 ns,
below). With the kit's cuts in the database the router's extraction gives sign-off's clock-net resistance
within 0.3%, and 5 to 6% more capacitance in the sum (8% at the median net):

===========================  ====================  ====================
Clock nets, slow SPEF        Flow                  Sign-off
===========================  ====================  ====================
top, 3,760 nets: R, C        1,507 kohm, 65.9 pF   1,510 kohm, 62.5 pF
engine, 1,196 nets: R, C     521 kohm, 19.5 pF     523 kohm, 18.4 pF
===========================  ====================  ====================

Hold slack
----------

Over the 200 worst endpoints of sign-off's run, in ns. A difference is the flow's reading less sign-off's, so
a positive one means the flow reads more slack. Extraction is ``kit+sdc`` less the router's timer on sign-off's
SPEF, and timer is the latter less sign-off:

================  ========  ========  =========================  ==========  ======  ============
Scene             Sign-off  Flow+sdc  Flow+sdc - sign-off        Extraction  Timer   ECO stage,
                  worst     worst     min / median / max         max         max     last reading
================  ========  ========  =========================  ==========  ======  ============
top, slow         0.385     0.393     -0.004 / +0.002 / +0.024   +0.023      +0.001  0.385
top, fast func    0.146     0.146     -0.001 / +0.001 / +0.014   +0.009      +0.005  0.146
top, fast shift   0.146     0.146     -0.001 / +0.001 / +0.002   +0.002      0.000   0.146
engine, slow      0.355     0.364     -0.004 / +0.003 / +0.013   +0.013      +0.001  0.368
engine, fast      0.124     0.124     -0.002 / +0.000 / +0.004   +0.004      0.000   0.125
================  ========  ========  =========================  ==========  ======  ============

Both modes read alike at the slow corner, and the engine's modes alike at both. Reading the constraints before
the wires, as release 1.2's flow did, would still add up to 0.024 ns at the engine's slow corner
(``scan_lockup_7/D``, 0.389 against 0.365 ns). At the top, reading them after the wires moves the same two
register port inputs 0.005 ns away from sign-off.

The endpoints with the largest differences (sign-off, flow+sdc, in ns)::

    top, slow:    0.453 0.477  g_buffer[0].u_burst_buffer.u_sram.u_macro/A_DIN[25]
                  0.441 0.463  g_buffer[0].u_burst_buffer.u_sram.u_macro/A_DIN[5]
    top, fast:    0.155 0.169  u_reg_bank.hold_wdata[29]$_DFF_P_/D   (input reg_wdata[29])
                  0.152 0.158  u_reg_bank.port_state[0]$_DFFE_PP0P_/D
    engine, slow: 0.369 0.382  u_context.u_sram.u_macro/A_BM[32]
    engine, fast: 0.144 0.148  u_context.u_sram.u_macro/A_DIN[23]

The margin derivation of the design specification ("Timing closure") takes 0.08 ns at sign-off, 0.020 ns of
remaining spread and 0.02 ns for the routing after the repair, 0.12 ns in all. Measured on this build:

===========  ==========================  ==============================  ===================  =====
Level        Largest flow+sdc -          Routing after the repair (ECO   Sign-off worst less  Sum
             sign-off, slow / fast       reading less finished), max     ECO reading, fast
===========  ==========================  ==============================  ===================  =====
top          +0.024 / +0.014             0.000 (slow: -0.008)            0.000                0.104
engine       +0.013 / +0.004             +0.004 (fast: +0.001)           -0.001               0.097
===========  ==========================  ==============================  ===================  =====

The sum is 0.08 ns plus the two largest parts over both corners, so the 0.12 ns margin holds with 0.016 ns to
spare at the top. At the fast corner alone it is 0.094 and 0.085 ns. The largest parts lie on endpoints with
0.14 to 0.45 ns of slack at sign-off. On the worst endpoint of each scene the flow reads 0.008 ns (top) and
0.010 ns (engine) more than sign-off at the slow corner, and the same at the fast corner. Sign-off's worst hold,
0.146 ns at the top and 0.124 ns at the engine, is what the ECO stage's last reading gave (0.146 and 0.125 ns),
0.026 and 0.005 ns above its margin.

Clock arrivals
--------------

Top, ``clk_core``, slow corner, by unit, without derate. Growth is sign-off's mean less the clock stage's, split
into the netlist and placement after the clock stage (the finished database on placement estimates), the routed
wires in the flow's extraction and sign-off's extraction. The cuts no longer add anything:

================================  ======  ===================  ===================  ========  ========================
Group                             Pins    Clock stage          Sign-off             Growth    Netlist, routed,
                                          first / mean / last  first / mean / last  mean      extraction
================================  ======  ===================  ===================  ========  ========================
merge FIFO, gated (32 gates)      1,024   2.434 / 2.475 /      2.527 / 2.613 /      +0.137    -0.070, +0.233, -0.025
                                          2.516                2.672
burst buffers, capture gates (8)  256     2.455 / 2.507 /      2.523 / 2.642 /      +0.134    0, +0.153, -0.019
                                          2.551                2.741
ingress estimator, gated          3,466   2.439 / 2.468 /      2.471 / 2.578 /      +0.109    -0.024, +0.152, -0.019
                                          2.514                2.720
burst sequencer, gated            3,152   2.402 / 2.476 /      2.411 / 2.517 /      +0.041    -0.048, +0.109, -0.021
                                          2.550                2.664
register bank, gated              475     2.439 / 2.469 /      2.462 / 2.542 /      +0.073    -0.018, +0.107, -0.017
                                          2.504                2.608
ungated registers                 2,546   2.415 / 2.460 /      2.443 / 2.545 /      +0.085    -0.015, +0.115, -0.015
                                          2.514                2.692
SRAM clock pins                   9       2.259 / 2.370 /      2.334 / 2.492 /      +0.122    +0.007, +0.128, -0.013
                                          2.462                2.627
engine clock pins 0, 1, 2, 3      4       1.371, 1.304,        1.390, 1.357,        +0.019,   netlist +0.003, +0.004,
                                          1.300, 1.320         1.262, 1.329         +0.053,   -0.080, -0.069; routed
                                                                                    -0.038,   +0.021 to +0.090
                                                                                    +0.010
all the top's own pins            10,928  2.259 / 2.470 /      2.334 / 2.556 /      +0.086    -0.032, +0.137, -0.019
                                          2.551                2.741
================================  ======  ===================  ===================  ========  ========================

Per pin the growth runs from -0.022 to +0.226 ns (median +0.089), and the spread of the top's own pins from
0.292 ns at the clock stage to 0.407 ns at sign-off (0.420 ns in the flow's extraction). At the fast corner the
clock stage's estimate is again slow: the growth runs from -0.132 to -0.026 ns (median -0.091) and the spread
from 0.160 to 0.214 ns. The ``clk_fe`` and ``clk_reg`` trees gain their root delay buffers in the route stage
(+0.98 and +0.86 ns at slow), and beyond those grow by +0.08 to +0.20 ns and -0.07 to +0.15 ns.

The route stage's trunk sizing acted at the top only. Its log reads::

    clock access: clkbuf_2_1_0_clk_core on clknet_2_1_0_clk_core, edge 0.298 ns, to sg13g2_buf_16
    clock access: clkbuf_6_1__f_clk_core on clknet_6_1__f_clk_core, edge 0.260 ns, to sg13g2_buf_16

The netlist column holds these two buffers with every other change after the clock stage, and on the same
estimates it brings the merge FIFO 0.070 ns earlier and the pins of engines 2 and 3 0.080 and 0.069 ns. The
engine's route log has no such line.

Engine, slow corner:

================================  ======  ===================  ===================  ========  ========================
Group                             Pins    Clock stage          Sign-off             Growth    Netlist, routed,
                                          first / mean / last  first / mean / last  mean      extraction
================================  ======  ===================  ===================  ========  ========================
tap store, gated                  2,016   1.376 / 1.419 /      1.345 / 1.395 /      -0.024    0, -0.018, -0.006
                                          1.470                1.483
sample window, gated              1,522   1.394 / 1.423 /      1.347 / 1.384 /      -0.039    0, -0.031, -0.008
                                          1.477                1.432
decision loop, gated              175     1.419 / 1.463 /      1.390 / 1.442 /      -0.021    0, -0.014, -0.007
                                          1.479                1.470
gain and phase, gated             72      1.409 / 1.439 /      1.383 / 1.415 /      -0.024    0, -0.017, -0.007
                                          1.456                1.433
ungated registers                 1,656   1.356 / 1.416 /      1.332 / 1.385 /      -0.031    0, -0.028, -0.003
                                          1.464                1.451
context SRAM clock pin            1       1.351                1.342                -0.008    0, -0.009, 0
all pins                          5,598   1.351 / 1.422 /      1.332 / 1.392 /      -0.030    0, -0.024, -0.006
                                          1.479                1.483
================================  ======  ===================  ===================  ========  ========================

Per pin -0.061 to +0.015 ns (median -0.031), and the spread grows from 0.128 to 0.151 ns. At the fast corner
the growth runs from -0.100 to -0.055 ns and the spread from 0.062 to 0.080 ns. The gated branches of both
levels are in ``build/LEVEL/spread/report.txt``.

Before and after
----------------

Release 1.2's flow reading is its ECO stage's (the platform's cut values, the constraints read before the
wires); this build's is ``flow+sdc``. All figures in ns:

===================================================  ==========================  ==========================
Figure                                               Release 1.2                 After release 1.2
                                                     (``timing_spread_1``)
===================================================  ==========================  ==========================
top, worst hold at sign-off, slow / fast             0.352 / 0.059               0.385 / 0.146
top, flow's worst hold, fast                         0.128                       0.146
top, flow - sign-off, 200 worst, fast func           +0.001 / +0.043 / +0.080    -0.001 / +0.001 / +0.014
top, the same, slow                                  -0.014 / +0.006 / +0.079    -0.004 / +0.002 / +0.024
top, ECO stage's last reading - sign-off, fast       +0.078                      0.000
engine, worst hold at sign-off, slow / fast          0.194 / 0.072               0.355 / 0.124
engine, flow - sign-off, 200 worst, fast             -0.011 / +0.008 / +0.024    -0.002 / +0.000 / +0.004
engine, the same, slow                               -0.022 / +0.012 / +0.054    -0.004 / +0.003 / +0.013
engine, last repair's reading - sign-off, fast       +0.028 (route stage)        +0.001 (ECO stage)
top clock nets, R in the flow / at sign-off          370 / 1,603 kohm            1,507 / 1,510 kohm
top clk_core own pins, growth per pin, slow          +0.126 to +0.569 (+0.223)   -0.022 to +0.226 (+0.089)
top own pins, spread clock stage to sign-off, slow   0.295 to 0.555              0.292 to 0.407
top latest own pin at sign-off, slow                 3.652 (merge FIFO)          2.741 (burst buffer 5)
top merge FIFO branch growth, mean                   +0.487                      +0.137
top growth per pin, fast                             -0.129 to +0.046            -0.132 to -0.026
engine growth per pin, slow                          +0.010 to +0.118 (+0.066)   -0.061 to +0.015 (-0.031)
engine spread clock stage to sign-off, slow          0.135 to 0.184              0.128 to 0.151
===================================================  ==========================  ==========================

Cause of what remains
---------------------

The hold spread that remains is the router's extraction, which gives more capacitance than sign-off's. On the
top's slow path into burst buffer 0's ``A_DIN[25]`` (``clk_fe`` to ``clk_fe``) the data path reads
1.341 ns in the flow and 1.324 ns on sign-off's SPEF, the buffer's net 150 fF against 146 fF, and the clock
arrivals after reconvergence differ by 0.006 ns. On the engine's ``A_BM[32]`` the four hold cells ahead of the
SRAM pin read 0.012 ns slower, and the capture clock agrees within 1 ps. The largest difference at the top's
fast corner, the input ``reg_wdata[29]``, is +0.009 ns of extraction (the input buffer drives 129 fF against
120 fF) and +0.005 ns of timer: sign-off starts the input's external delay at 0.989 ns, the early clock of
``u_reg_bank.hold_addr[2]`` behind the same clock gate, and the router's timer at 0.994 ns. On all these paths
the flow reads more slack than sign-off, which is the direction that the margin has to cover.

The clock growth at the top is the routed trunks. The cuts no longer add to it. On the 138 clock nets placed at
500 um or more, the extracted wire capacitance is 1.13 times the clock stage's estimate at the median, 1.56 at
the 90th percentile and up to 1.77 (1.17, 1.63 and 2.13 on release 1.2). The latest branch, burst buffer 5's
capture gate, grows by +0.219 ns, +0.171 ns of it ahead of the gate. Its path at the slow corner (clock stage,
then sign-off)::

    stage (delay with the wire to the next)  cell     routed    delay           slew            wire C
    clkbuf_0_clk_core                        buf_16   1,178 um  0.212 -> 0.167  0.071 -> 0.059  169 -> 107 fF
    clkbuf_1_0_0_clk_core                    buf_16   2,385 um  0.262 -> 0.277  0.095 -> 0.152  186 -> 319 fF
    clkbuf_2_0_0_clk_core                    buf_8      961 um  0.226 -> 0.279  0.095 -> 0.129   77 -> 117 fF
    clkbuf_3_0__f_clk_core                   buf_8    1,411 um  0.259 -> 0.274  0.163 -> 0.157  165 -> 156 fF
    clkbuf_4_0_0_clk_core                    buf_8      178 um  0.181 -> 0.192  0.046 -> 0.054   16 -> 27 fF
    clkbuf_5_0_0_clk_core                    buf_8      868 um  0.170 -> 0.208  0.093 -> 0.133   85 -> 126 fF
    ... four more trunk buffers, +0.020 to +0.024 ns each, and the gate, +0.009 ns
    clkbuf_0__00926_                         buf_16   1,042 um  0.180 -> 0.202  0.064 -> 0.095   79 -> 157 fF
    clkbuf_leaf_0__00926_                    buf_4       91 um  0.186 -> 0.204  0.081 -> 0.081   14 -> 14 fF
    arrival at read_data[4]/CLK: clock stage 2.522, flow 2.765, sign-off 2.741 ns

No edge on this path exceeds 0.16 ns at sign-off, well under the route stage's limit of 0.25 ns, so the sizing
leaves its buffers alone, and twelve stages of +0.01 to +0.05 ns each make the growth.

The engine's estimate errs the other way. Its root net (the ``clk_core`` port, 648 um) carries 94 fF in the
estimate against 71 fF at sign-off, worth -0.037 ns, and the engine's clock arrives 0.030 ns earlier on average
than the clock stage built it. The top balances the engines' pins against
their timing models, which come from sign-off's parasitics, so that error does not reach the top's balance.

Not done
--------

Flat timing was not run by these scripts. The project's flat timing and clock insertion checks of
``signoff_clean_8`` itself read hold +0.355 ns slow and +0.134 ns fast and a skew through the hierarchy of
0.430 ns slow and 0.214 ns fast on these layouts (``runs/signoff_clean_8.rst``); those of the later build
``signoff_clean_9`` are in its own run record. The typical corner was not read. The spread is measured on sign-off's 200 worst
endpoints of each scene. The routing allowance compares worst endpoints only, since the ECO stage keeps no
slack per endpoint after its repair. The top's route stage view on global routes was not read (its
``route.odb`` was not copied). Hold paths were reported for two endpoints of each level only (``SPREAD_PATHS``),
in one-off readings outside ``run_spread.sh``. The top's sign-off run of this build fails its slack check on
setup at the slow corner (-0.024 ns from ``u_burst_sequencer.turn_copy[1]`` to ``plan_ready[1]``, and
-0.417 ns at the output ``scan_out[2]`` from engine 3), which ``runs/signoff_clean_8.rst`` diagnoses. Its hold checks pass.
