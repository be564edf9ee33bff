Flow against sign-off: hold slack and clock arrivals
=====================================================

Release 1.2 reached sign-off with less hold slack than the flow had read on the same layout (+0.059 ns
against +0.128 ns at the top's fast corner), and with the top's core clock arriving 0.13 to 0.57 ns later than
the clock stage had built it. This record measures both differences per endpoint and per gated clock branch,
splits them by cause, and proposes the flow's fix and hold margin. The flow was not changed.

Method
------

The layouts are those of run ``signoff_clean_7`` (release 1.2, commit 2ddcac9): each level's ``cts/`` and
``finish/`` folders, the engine's ``route/``, and sign-off's SPEF files and per-endpoint slack tables
(``signoff/LEVEL/timing/MODE/CORNER/sta.tsv``), copied into a build folder of its own. The scripts are in
``scripts/timing`` (commit 28ad500), and one command made every figure below::

    scripts/timing/run_spread.sh build 3

Each reading is one session of ``make script`` with ``scripts/timing/spread.tcl``, at one corner with the
scenes of both modes, as sign-off reads one corner at a time:

==================  ===========  ==============================================================================
Reading             Database     Parasitics
==================  ===========  ==============================================================================
clock stage         cts.odb      placement estimates, as the clock stage times the tree it built
finished, estimate  finish.odb   placement estimates, to separate netlist changes from the wires
flow                finish.odb   the router's extraction with the flow's rules and the database's cut
                                 resistances, C scaled by 1.12 (slow) and 0.88 (fast), one SPEF per scene, as
                                 the top's ECO stage reads it
kit                 finish.odb   the same, with the cut layers set to the kit's values first
kit+sdc             finish.odb   the same, and the constraints read again on the extracted wires
spef                finish.odb   sign-off's SPEF of the corner, the constraints read again on it
sign-off            final.odb    sign-off's own run (``sta.tsv``)
route view          route.odb    global-route estimates, as the engine's route stage repairs hold (engine only)
==================  ===========  ==============================================================================

The hold figures are the worst path to each hold, removal and output hold check. They are compared on the 200
worst endpoints of sign-off's own run in each scene; a difference is the reading minus sign-off, so a positive
one means the flow reads more slack than sign-off. The clock arrivals are the rising arrivals at every register,
SRAM and engine clock pin without derate, in mode ``func``, as the clock insertion check reads them. Each pin is
grouped by the clock gate reached by walking back through buffers and inverters, or as ungated.

Two checks of the method. Sign-off's SPEF read by the router's timer gives sign-off's own slack on the 200
worst endpoints within 1 ps at the engine and within -0.006 to +0.008 ns at the top. The readings of sign-off's
SPEF put the top's latest register at 3.652 ns and its earliest SRAM clock pin at 3.097 ns, which are the 3.651
and 3.096 ns of release 1.2's clock insertion check.

The cut resistances were read from the databases rather than assumed. Every flow database carries Via1 to Via4
at 2 ohm, TopVia1 at 0.4 and TopVia2 at 0.22 (Cont 22), the values of the platform's ``setRC.tcl``, which the
floorplan stage sources and saves. The technology LEF and sign-off's extraction use 20, 4 and 2.2 ohm. Summed
over the clock nets of the finished layouts (``scripts/timing/spef_compare.py``):

=============================  ==============  ===============  ==========================
Clock nets, slow SPEF          Flow            Kit              Sign-off
=============================  ==============  ===============  ==========================
top, 4,006 nets: R, C          370 kohm,       1,599 kohm,      1,603 kohm, 66.1 pF
                               69.5 pF         69.5 pF
engine, 1,209 nets: R, C       120 kohm,       547 kohm,        548 kohm, 18.8 pF
                               20.0 pF         20.0 pF
=============================  ==============  ===============  ==========================

With the kit's cuts the router's extraction gives sign-off's resistance within 0.3%. Its capacitance stays
5 to 9% above sign-off's (5% in the sum, a per-net median of 0.92 to 0.93 at sign-off), which makes the flow
slightly pessimistic.

Hold slack
----------

Over the 200 worst endpoints of sign-off's run, in ns; the parts add up to the total:

==========  ==========  ======  =====================  =====================  ==================  ===============  =====================
Scene       Sign-off    Flow    Flow - sign-off        Cuts (flow - kit)      Ports (kit -        Extraction and   Kit+sdc - sign-off
            worst       worst   min / median / max     min / median / max     kit+sdc) max        timer, max       min / median / max
==========  ==========  ======  =====================  =====================  ==================  ===============  =====================
top, slow   0.352       0.350   -0.014 / +0.006 /      -0.015 / +0.002 /      0.000               +0.020, +0.001   -0.003 / +0.005 /
                                +0.079                 +0.077                                                      +0.020
top, fast   0.059       0.128   +0.001 / +0.043 /      -0.003 / +0.044 /      +0.008              +0.014, +0.008   -0.002 / +0.001 /
(func)                          +0.080                 +0.077                                                      +0.020
top, fast   0.059       0.081   +0.001 / +0.044 /      +0.001 / +0.044 /      0.000               +0.014, +0.001   -0.002 / +0.001 /
(shift)                         +0.080                 +0.077                                                      +0.014
engine,     0.194       0.202   -0.022 / +0.012 /      -0.009 / +0.003 /      +0.041              +0.014, +0.001   -0.018 / +0.000 /
slow                            +0.054                 +0.018                                                      +0.014
engine,     0.072       0.067   -0.011 / +0.008 /      -0.009 / +0.003 /      +0.015              +0.004, +0.001   -0.007 / -0.000 /
fast                            +0.024                 +0.019                                                      +0.004
==========  ==========  ======  =====================  =====================  ==================  ===============  =====================

The top's slow corner in mode ``shift`` reads as in ``func``, and so do both modes of the engine. The flow's
worst 0.081 ns in the top's fast shift scene is the output ``dsc_ready``, which sign-off passes with 0.257 ns.

The endpoints with the largest differences at the top's fast corner (sign-off, flow, kit, in ns)::

    0.059 0.128 0.069  g_buffer[6].u_burst_buffer.u_sram.u_macro/A_DIN[17]   (the worst at sign-off)
    0.136 0.215 0.144  g_buffer[7].u_burst_buffer.u_sram.u_macro/A_ADDR[7]
    0.120 0.199 0.122  u_sample_ingest.g_channel[13].count[0]$_DFF_PP0_/SCD
    0.128 0.202 0.141  g_buffer[6].u_burst_buffer.u_sram.u_macro/A_DIN[6]
    0.112 0.182 0.112  u_sample_ingest.g_fifo[4].g_entry[6].stored[15]$_DFF_P_/SCD

At the engine's slow corner they are input paths (``scan_lockup_7/D`` 0.284 against 0.338 ns,
``seed_data_q[10]``, ``smp_data_q[12]``), where the part is the ports column: the flow reads its constraints
before any parasitics, so each input's budget counts from a reference register chosen on timing without wires.

The cut resistances set the top's spread. On the worst path the launching register's clock arrives 0.056 ns
later with the kit's cuts (1.333 to 1.389 ns) and burst buffer 6's ``A_CLK`` 0.113 ns later (1.318 to 1.430 ns),
since the SRAM's branch passes more via stacks. The flow thus reads the capture clock early and the hold
slack high.

Clock arrivals
--------------

Top, ``clk_core``, slow corner, by unit; growth is sign-off's mean less the clock stage's, split into the
netlist after the clock stage (finished, estimate), the routed wires with the flow's cuts, the kit's cuts and
sign-off's extraction:

================================  ======  ===================  ===================  ========  ================================
Group                             Pins    Clock stage          Sign-off             Growth    Netlist, routed, cuts,
                                          first / mean / last  first / mean / last  mean      extraction
================================  ======  ===================  ===================  ========  ================================
merge FIFO, gated (32 gates)      1,024   3.058 / 3.103 /      3.546 / 3.590 /      +0.487    0, +0.386, +0.130, -0.029
                                          3.145                3.652
burst buffers, capture gates (8)  256     3.081 / 3.122 /      3.299 / 3.404 /      +0.282    +0.001, +0.169, +0.136, -0.023
                                          3.145                3.492
ingress estimator, gated          3,466   3.064 / 3.106 /      3.220 / 3.371 /      +0.265    +0.001, +0.183, +0.107, -0.026
                                          3.146                3.622
burst sequencer, gated            3,152   3.024 / 3.100 /      3.231 / 3.327 /      +0.227    0, +0.142, +0.104, -0.019
                                          3.150                3.592
register bank, gated              475     3.053 / 3.089 /      3.259 / 3.315 /      +0.227    0, +0.131, +0.113, -0.017
                                          3.143                3.408
ungated registers                 2,546   3.019 / 3.085 /      3.198 / 3.320 /      +0.235    0, +0.141, +0.111, -0.017
                                          3.138                3.638
SRAM clock pins                   9       2.855 / 2.981 /      3.097 / 3.228 /      +0.247    0, +0.129, +0.135, -0.017
                                          3.100                3.376
engine clock pins 0, 1, 2, 3      4       1.672, 1.609,        1.709, 1.630,        +0.037,   routed -0.020, -0.045,
                                          1.637, 1.638         1.797, 1.816         +0.021,   +0.115, +0.123; cuts +0.058 to
                                                                                    +0.160,   +0.068
                                                                                    +0.178
all the top's own pins            10,928  2.855 / 3.099 /      3.097 / 3.365 /      +0.266    0, +0.178, +0.110, -0.022
                                          3.150                3.652
================================  ======  ===================  ===================  ========  ================================

Per pin the growth runs from +0.126 to +0.569 ns (median +0.223), and the spread of the top's own pins from
0.295 ns at the clock stage to 0.555 ns at sign-off. The flow's own extraction of the finished layout already
reads 0.558 ns, so the skew is grown by the routed wires, and the cuts add a nearly even 0.10 to 0.14 ns. At the
fast corner the clock stage's estimate is slow (routed part -0.09 to -0.21 ns), and the growth runs from -0.129
to +0.046 ns, the spread from 0.162 to 0.232 ns. The ``clk_fe`` and ``clk_reg`` trees gain their root delay
buffers in the route stage (+1.60 ns at slow). Beyond those, ``clk_fe`` grows by +0.085 to +0.351 ns
(median +0.187) and ``clk_reg`` by +0.053 to +0.228 ns.

Engine, slow corner:

================================  ======  ===================  ===================  ========  ================================
Group                             Pins    Clock stage          Sign-off             Growth    Netlist, routed, cuts,
                                          first / mean / last  first / mean / last  mean      extraction
================================  ======  ===================  ===================  ========  ================================
tap store, gated                  2,016   1.438 / 1.484 /      1.499 / 1.558 /      +0.074    0, +0.034, +0.051, -0.011
                                          1.538                1.635
sample window, gated              1,522   1.464 / 1.495 /      1.491 / 1.542 /      +0.047    0, +0.011, +0.050, -0.014
                                          1.538                1.586
decision loop, gated              175     1.473 / 1.502 /      1.545 / 1.576 /      +0.074    0, +0.038, +0.049, -0.013
                                          1.531                1.603
gain and phase, gated             72      1.452 / 1.479 /      1.527 / 1.561 /      +0.082    0, +0.044, +0.048, -0.010
                                          1.508                1.570
ungated registers                 1,656   1.406 / 1.477 /      1.451 / 1.549 /      +0.072    0, +0.031, +0.052, -0.011
                                          1.527                1.619
context SRAM clock pin            1       1.455                1.567                +0.112    0, +0.074, +0.048, -0.011
all pins                          5,598   1.406 / 1.486 /      1.451 / 1.552 /      +0.065    0, +0.027, +0.051, -0.012
                                          1.541                1.635
================================  ======  ===================  ===================  ========  ================================

Per pin +0.010 to +0.118 ns (median +0.066), and the spread grows from 0.135 to 0.184 ns. At the fast corner
the growth runs from -0.039 to +0.021 ns. Every gated branch of the top's report is in
``build/LEVEL/spread/report.txt``.

Where the late branches grow
----------------------------

Every clock gate is an ``sg13g2_slgcp_1``, but its drive is not what grows: each gate drives a single buffer
over 6 to 18 um, and the gate's own delay grows by 0.02 ns (0.228 to 0.247 ns at the merge FIFO's
``g_entry[5]``). Of that branch's +0.519 ns, +0.485 ns is already at the gate's clock input, on the trunk. Its
path from the port, slow corner (delay of each stage with the wire to the next, clock stage then sign-off)::

    stage                    cell   loads  routed   delay          slew           wire C
    clkbuf_0_clk_core        buf_16   1   2,000 um  0.325 -> 0.278  0.090 -> 0.066  268 -> 200 fF
    clkbuf_1_0_0_clk_core    buf_8    2   3,448 um  0.446 -> 0.462  0.241 -> 0.322  293 -> 387 fF
    clkbuf_2_1__f_clk_core   buf_4    3   1,291 um  0.415 -> 0.543  0.212 -> 0.361   99 -> 196 fF
    clkbuf_3_1_0_clk_core    buf_8    2   1,642 um  0.279 -> 0.426  0.138 -> 0.216  130 -> 244 fF
    ... six more buffers, the gate and two buffers behind it
    arrival at entry[8]/CLK: clock stage 3.134, flow 3.546, kit 3.679, sign-off 3.652 ns

Two trunk nets ahead of the merge FIFO carry twice the capacitance that the placement estimate gave them, and
the first is driven by a ``sg13g2_buf_4``, whose slew reaches 0.361 ns. Burst buffer 7's capture branch grows
the same way behind its gate: the ``sg13g2_buf_16`` behind the gate drives 976 um with 169 fF against 71 fF
estimated (0.182 to 0.226 ns), and the leaf trunk ahead of the gate 1,332 um (0.258 to 0.328 ns).

Over all clock nets of the top, the routed length is 1.10 times the placed length at the median, 1.39 at the
90th percentile and up to 5.31. On the 149 nets placed at 500 um or more, the extracted wire capacitance is
1.17 times the estimate at the median, 1.63 at the 90th percentile and up to 2.13. These nets have 7.1 cuts per
load at the median, which the estimate prices only in part: with the kit's cut resistances the same placement
estimate of the clock stage's database puts the merge FIFO's register 0.056 ns later, burst buffer 6's SRAM
pin 0.055 ns and engine 0's pin 0.033 ns, against 0.13, 0.09 and 0.06 ns by extraction. At the engine the
estimate adds 0.025 to 0.028 ns at three pins.

One trial on the same wires, sign-off's SPEF, the trunk buffer resized (the cell swapped in place, neither
legalized nor routed again), top's own ``clk_core`` pins:

=========================================  ===================  ==============  ============
Trial                                      Slow: first, last,   Engine pins,    Worst hold,
                                           spread               slow            slow, fast
=========================================  ===================  ==============  ============
as built                                   3.097, 3.652, 0.555  1.630 to 1.816  0.353, 0.060
``clkbuf_2_1__f_clk_core`` as buf_8        3.100, 3.494, 0.395  1.577 to 1.711  0.313, 0.060
that and ``clkbuf_3_1_0_clk_core``, both   3.058, 3.499, 0.441  1.499 to 1.716  0.143, 0.060
as buf_16
=========================================  ===================  ==============  ============

With the engines' registers 1.434 to 1.616 ns behind their pins (release 1.2's insertion check), the first
trial would give a skew through the hierarchy of about 0.48 ns against 0.587 ns. That figure is an estimate:
flat timing was not run on it.

Routing after the repair
------------------------

The engine repairs hold in its route stage on global-route estimates. Against the finished layout read by the
flow, that view was high by +0.009 ns at the median and by up to +0.087 ns at the fast corner (+0.021 and
+0.092 at slow), over sign-off's 200 worst endpoints. Its worst endpoint read 0.100 ns there, 0.067 ns on the
finished layout and 0.072 ns at sign-off. The top repairs in its ECO stage on extracted wires and then routes
the changed nets again: its log reads 0.137 ns after the repair in every scene, and the finished layout reads
0.128 ns in the flow's extraction, 0.009 ns less. The top's figures per endpoint after the repair were not
kept, so its allowance rests on the worst endpoint alone.

Cause
-----

The hold spread at the top is the cut resistance. The platform's ``setRC.tcl`` writes via resistances ten times
below the kit's into every flow database, and the ECO stage extracts with them, so every via stack on the clock
tree is nearly free in the flow and costs 20 ohm a cut at sign-off. The SRAM clock pins sit behind more stacks
than the registers that feed them, so the flow reads their capture clock early by 0.04 to 0.08 ns. With the
kit's cuts the same extraction reads the 200 worst endpoints within -0.002 to +0.028 ns of sign-off. At the
engine the cuts are worth up to 0.019 ns, and its input paths add up to 0.041 ns because the flow reads the port
budgets before the wires.

The clock growth has two parts. The cuts add 0.05 ns at the engine and 0.10 to 0.15 ns at the top, nearly evenly,
and the clock stage's estimate sees about half of that once the database carries the kit's values. The routed
wires add the rest and set the skew: long Metal4 and Metal5 trunks route up to twice their placed length, and
behind a ``sg13g2_buf_4`` on the merge FIFO's trunk that becomes 0.39 ns. Sign-off's extraction gives 5 to 9% less
capacitance than the flow's and takes 0.01 to 0.03 ns back.

Proposal
--------

1. Set the kit's cut resistances in the flow's setup, after the platform's RC file in ``load_constraints``:
   ``set_layer_rc -via`` Via1 to Via4 0.020, TopVia1 0.004 and TopVia2 0.0022 (kohm). It changes every stage
   from the floorplan on, so both levels must be built again. On release 1.2's finished top it moves the flow's
   worst hold from 0.128 to 0.069 ns (sign-off 0.059), and the clock arrivals per pin to within 0.002 to 0.036 ns
   of sign-off's, late.
2. Read the constraints again after extraction in the ECO and finish stages, so that the port budgets count
   from the arrivals with wires (engine inputs: up to 0.041 ns).
3. Balance the clock on routed wires rather than calibrate the estimate. A wire value per length cannot follow a
   trunk that routes at twice its placed length while its neighbour does not. After extraction (with the kit's
   cuts), size up trunk drivers whose extracted load exceeds the estimate, bringing late branches earlier as the
   design review asks, then balance the engines' pins and repair hold. On the merge FIFO's trunk one buffer
   (``clkbuf_2_1__f_clk_core`` to ``sg13g2_buf_8``) is worth 0.158 ns of the top's latest arrival. Buffers
   behind the clock gates would not help, since the gates already drive one buffer each.
4. Aim the hold repair at sign-off's goal of 0.08 ns plus the spread that remains (kit+sdc against sign-off,
   largest over the scenes) and the routing after the repair, rounded up to 0.01 ns:

   ============================  =======  ===============  ==================  ===========
   Repair                        Goal     Spread after 1   Routing after the   Hold margin
                                          and 2            repair
   ============================  =======  ===============  ==================  ===========
   top, ECO on extracted wires   0.080    0.020            0.009               0.11
   engine, on extracted wires    0.080    0.014            0.01 (as the top)   0.11
   engine, on global routes      0.080    0.014            0.087               0.19
   ============================  =======  ===============  ==================  ===========

   Without the first two changes the top would need 0.17 ns (spread 0.080). The engine is better served by a
   repair on routed wires like the top's ECO than by the margin of 0.19 ns on global routes.

Not done
--------

The flow was not changed and nothing was built again; the figures for the proposals come from the release 1.2
layouts read with the changed values. The resizing trial swapped cells without legalizing or routing them again,
and the hierarchy skew with it is an estimate. The spread is measured on sign-off's 200 worst endpoints of each
scene; endpoints with more slack can differ more. The top's routing allowance rests on its worst endpoint. The flow's
reading was made one corner a session, where the ECO stage reads both corners in one. The typical corner was
not read. The router's timer and sign-off's differ on some output ports in mode ``shift``
(``dsc_ready``: 0.194 against 0.257 ns), which lie outside the 200 worst.
