Sign-off of release 1.1 from a clean checkout
=============================================

The run started from a fresh clone with an empty build folder, in two parts in the same folder.

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at b1c5fd2, from 06:37 UTC. The engine was built from
   its RTL to GDS and views, signed off and checked, and its hand-off timing models were written from its
   sign-off parasitics. The top was then synthesized on those models, built to GDS and signed off. Its
   sign-off failed one item, and the run was stopped during the top's project checks.
2. ``make signoff-level LEVEL=dfe_top THREADS=8 SIGNOFF_FLAGS=--record`` at 934098f, from 08:09 UTC (4,253 s to the
   end of the project checks). 934098f changes only the top's route stage and its settings
   file, so the top was built again from its floorplan. Synthesis and every engine stage were reused, with the
   same input hashes.

Engine
------

The engine's finished DEF (``bb44266e...``) and its whole sign-off figures are those of release 1.0::

    PASS  drc          3 of 3 items passed, 2250 s
    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed: the three rules at 0, the routed floorplan targets and the scan shift of 8 chains of
678 flops. The hand-off models written from this run are byte for byte those that the main build's top read
before (``dfe_top_closure_2``).

Top at b1c5fd2
--------------

The top's finished DEF and GDS equal those of the main build at 5f72105 (DEF ``4fae7c0a...``, GDS
``f07e3c0e...``). Its sign-off failed the clock check::

    FAIL  clocks       15 of 16 items passed, 1028 s
            fail port_skew/shift/slow_1p08V_125C/clk_test: 1.5489 ns (at most 1.2),
            u_sample_ingest.g_fifo[0].g_entry[1].stored[7]$_DFF_P_/CLK at 1.448, mean 2.997;
            3419 of 14334 port registers over
    SIGNOFF FAIL dfe_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults,
    record

In mode ``shift`` one tester clock drives the ``clk_core``, ``clk_fe`` and ``clk_reg`` trees, and sign-off holds
each port register within 3% of the 40 ns period of the mean over all of them. The ``clk_core`` tree balances the
top's registers against the engines' insertion. At the clock stage it ran from 1.57 to 3.26 ns at 8 to 21 buffer
levels (release 1.0: 1.05 to 2.64 ns, 5 to 15 levels), while ``clk_fe`` ran from 1.19 to 1.45 ns. Release 1.0
read 0.963 ns on this item. The ``--only slack,electrical`` run of ``dfe_top_closure_2`` did not include the
clock check, so the miss first showed here.

934098f delays the roots of ``clk_fe`` and ``clk_reg``. After the clock tree, the route stage puts a chain of
``sg13g2_buf_4`` after each of the two ports until the tree's mean register arrival at the slow corner is within
0.1 ns of the core tree's::

    route: 14 root buffers on clk_fe, mean arrival 3.103 ns against the core's 3.199 ns
    route: 13 root buffers on clk_reg, mean arrival 3.100 ns against the core's 3.199 ns

Top at 934098f
--------------

The ECO stage found 51 ends under the hold margin of 0.10 ns and inserted 3,378 hold buffers. The worst hold
of each scene, routed and after the repair: +0.173 and +0.307 ns at the slow corner, +0.052 and +0.117 ns
(func) and +0.137 ns (shift) at the fast one. Finished DEF ``fd14b169...``, GDS ``efc6eb34...``::

    PASS  bench        17 of 17 items passed, 183 s
    PASS  slack        45 of 45 items passed, 598 s
    PASS  gatesim      24 of 24 items passed, 1004 s
    PASS  power        5 of 5 items passed, 1037 s
    PASS  clocks       16 of 16 items passed, 1128 s
    PASS  rtl          7 of 7 items passed, 1504 s
            note: not a full proof: 12 of 46391 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2337 s
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_msym_s=81.85 synth_cells=43242 ... power_mw=194.46 period_ns=7.3
             setup_slack_ns=0.41703 hold_slack_ns=0.10915
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The port registers in mode ``shift`` now lie within 0.255 ns of their mean at the slow corner (limit 1.2 ns).
The worst hold is +0.109 ns at the fast corner in both modes, and the worst setup +0.417 ns. The mutant survivors
are 10 and 26 of the default draw and 101, 107 and 109 of the control draw (28 of 30, 17 of 20). ``levels``
passed on the engine's report of part 1.

The project's checks on the top at 934098f all passed:

======================================  =========================================
Check                                   Result
======================================  =========================================
flat timing                             setup 0 (latch ends) slow, +1.826 ns fast;
                                        hold +0.221 ns slow, +0.081 ns fast
core clock insertion, slow and fast     3.614 ns, 1.513 ns
core clock skew, slow and fast          0.426 ns, 0.226 ns
clock layers, padding, free tracks      0, 0, 0
routed floorplan targets                pass
scan shift                              8 chains, 4,502 to 4,505 cycles
four-state                              10,520 samples, 0 unknown
======================================  =========================================

Not run: the kit's extra DRC rules on this top (``runs/release_1_1.rst``). The record's new figures went into
``runs/signoff.csv`` at 3d236a4.
