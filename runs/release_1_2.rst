Release 1.2
===========

Release 1.2 of Segura-DFE is commit 2ddcac9, which adds the sign-off record of run ``signoff_clean_7`` to
6a19662. It corrects release 1.1's two faults, the samples dropped at the full nominal load
(``buffer_budget_1``, ``gapfix_1``) and the sample counters that keep their start values through a reset in the
RTL (``random_start_1``), and it adds the top ECO's clock jog step (``clock_jog_1``) and the balancing of the
engines' clock pins at the top (``clock_balance_1``). The commits between 6a19662 and 2ddcac9 change run
records and the engine unit testbench (``tests/engine``), which neither the build nor sign-off reads.

How it was built
----------------

Run ``signoff_clean_7``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 6a19662 with an
empty build folder. It exited with 0 after 6,873 s. The engine was built and signed off, its timing models were
written from its sign-off parasitics, and the top was then built on those models and signed off. The record
that the run wrote is ``runs/signoff.csv`` of 2ddcac9. The release runs, the hand-off views and the
extra DRC rules then ran on that build, at 2ddcac9 where a commit applies:

==========================  ========================================================================
Run                         What
==========================  ========================================================================
``signoff_clean_7``         ``make signoff``: both levels from RTL to GDS, sign-off and the project's
                            checks (6,873 s)
``dfe_engine_release_5``    ``signoff run signoff/dfe_engine.toml -j 12 -D build=build --release`` (534 s)
``dfe_top_release_3``       ``signoff run signoff/dfe_top.toml -j 12 --release`` (1,906 s)
``drc_extra_top_5``         the kit's extra DRC rules on the top's GDS (see Extra DRC rules)
``handoff_views_5``         ``make handoff`` and ``make handoff-check`` (``runs/handoff_views_5.rst``)
==========================  ========================================================================

To rebuild release 1.2, check out 2ddcac9 and run ``make signoff``. Both finished layouts of
``signoff_clean_7`` have the same SHA-256 sums as those of run ``clock_balance_1``, which built the top at
a61d1bb on the engine of 54ecb9d: engine GDS ``9c52306a...``, top DEF ``ca33783a...`` and GDS ``c9dc6958...``.

The release's pictures were drawn with ``make image-routed`` from the finished DEF files of run
``clock_balance_1``, which have the same SHA-256 sums as those of ``signoff_clean_7`` (engine ``7e4e21a0...``,
top ``ca33783a...``). ``runs/dfe_top_routed.png`` and ``runs/dfe_engine_routed.png`` now show release 1.3.

Verdicts
--------

==============================  ==========================================================================
Run                             Verdict line
==============================  ==========================================================================
``signoff_clean_7``, engine     ``SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels,
                                faults, record``
``signoff_clean_7``, top        ``SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults,
                                record``
``dfe_engine_release_5``        ``SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, rebuilt, levels,
                                faults``, record 15 of 15
``dfe_top_release_3``           ``SIGNOFF PASS dfe_top: 31 passed; not applicable: frozen, rebuilt, faults``,
                                record 16 of 16
==============================  ==========================================================================

The release runs ran at 2ddcac9 in the same build folder, the engine's then the top's, each judged by its own
testbench alone. In the top's release run the surviving mutants were again 26, 102 and 108.

Project checks
--------------

Every project check passed at both levels, in ``signoff_clean_7``:

=========================================  ==========================  ==========================================
Check                                      Engine                      Top
=========================================  ==========================  ==========================================
flat timing (both modes, slow and fast)    -                           setup 0 (latch ends) slow, +1.795 ns fast;
                                                                       hold +0.194 ns slow, +0.059 ns fast
core clock insertion (limit 5.1 ns)        -                           3.651 ns slow, 1.538 ns fast
core clock skew (limit 0.7 ns)             -                           0.587 ns slow, 0.233 ns fast
clock layers rule                          0                           0
padding rule                               0                           0
free Metal4 tracks rule                    0                           0
routed floorplan targets                   pass                        pass
scan shift                                 8 chains of 698 or 699      8 chains, 4,582 to 4,589 shift cycles
                                           flops
four-state after reset                     -                           10,520 samples, 0 unknown
the kit's extra DRC rules                  pass (``signoff_clean_7``)  pass (``drc_extra_top_5``)
hand-off views (``handoff_views_5``)       abstract 0 violations;      abstract 0 violations; notch, ``sym_``
                                           timing model at most        pins and TopMetal2 free
                                           7.3 ps optimistic
=========================================  ==========================  ==========================================

The clock insertion check at the slow corner::

    insertion: 3.651 ns at u_symbol_merge.g_fifo[0].g_entry[5].entry[8]$_DFF_P_/CLK (limit 5.1 ns)
    earliest: 3.064 ns at u_engine1/u_window.lane_sample[55]$_DFF_P_/CLK
    skew: 0.587 ns (limit 0.7 ns)
    group top memories: 9 pins, earliest 3.096 ns, latest 3.373 ns
    group top registers: 10919 pins, earliest 3.195 ns, latest 3.651 ns
    group u_engine0: 5598 pins, earliest 3.141 ns, latest 3.325 ns
    group u_engine1: 5598 pins, earliest 3.064 ns, latest 3.248 ns
    group u_engine2: 5598 pins, earliest 3.234 ns, latest 3.418 ns
    group u_engine3: 5598 pins, earliest 3.262 ns, latest 3.446 ns

Extra DRC rules
---------------

The top's configuration leaves the kit's extra DRC rules out of its whole run. They ran apart from it, with
``signoff run`` on a copy of the top's configuration with ``extra_rules = true`` and ``--only drc`` at 4
threads, on the top GDS that run ``clock_balance_1`` built (sha256 ``c9dc6958...``), from 17:08 beside that run.
``signoff_clean_7`` then built a top GDS with the same sum, so the result holds for release 1.2's top::

    PASS  drc          3 of 3 items passed, 8269 s
            note: black boxes, not checked inside: dfe_engine (passed in build/signoff/dfe_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules

The engine's report named there is that of the engine of 54ecb9d, whose GDS has the same sum as release 1.2's
engine; the engine's own whole run includes the extra rules.

Outline
-------

The outlines are those of releases 1.0 and 1.1 and of the RTL freeze: the engine 1,386.24 by 1,179.36 um (die
1,634,876 um2), the top 5,652.48 by 2,826.24 um with its north-east quarter notched (die 15,975,265 um2). The
pins of both abstracts are those of release 1.1: a comparison of the views stage's LEF files of release 1.1 and
``clock_balance_1`` found the 252 pins of the top and the 224 of the engine on the same layers and shapes.

Releases 1.0, 1.1 and 1.2
-------------------------

=============================================  ==================  ==================  ==================
Figure                                         Release 1.0         Release 1.1         Release 1.2
=============================================  ==================  ==================  ==================
engine setup slack, slow corner                0 (latches borrow)  0 (latches borrow)  0 (latches borrow)
engine worst flop-to-flop setup slack          +0.380 ns           +0.380 ns           +0.376 ns
engine hold slack                              +0.073 ns           +0.073 ns           +0.072 ns
top setup slack, slow corner                   +0.222 ns           +0.417 ns           +0.157 ns
top hold slack, worst corner and mode          +0.009 ns           +0.109 ns           +0.059 ns
top flat timing, hold slow and fast            +0.009, +0.031 ns   +0.221, +0.081 ns   +0.194, +0.059 ns
core clock insertion, slow and fast            2.971, 1.221 ns     3.614, 1.513 ns     3.651, 1.538 ns
core clock skew, slow and fast                 0.457, 0.171 ns     0.426, 0.226 ns     0.587, 0.233 ns
port registers in shift, from their mean       0.963 ns            0.255 ns            0.296 ns
cells (synthesis), engine and top              38,117 and 43,096   38,117 and 43,242   38,925 and 43,088
cells placed at the top                        61,214              66,242              64,956
utilization, engine and top                    49.3%, 55.4%        49.3%, 55.7%        50.4%, 55.6%
power, engine and top (typical, workload)      37.08, 192.61 mW    37.08, 194.46 mW    38.41, 198.25 mW
static IR drop, engine and top                 0.137%, 0.403%      0.137%, 0.403%      0.131%, 0.418%
coverage of the top, lines and branches        99.22%, 98.15%      99.22%, 98.15%      98.88%, 97.64%
mutants of the engine, all and control         28 of 30, 20 of 20  28 of 30, 20 of 20  28 of 30, 20 of 20
mutants of the top, all and control            28 of 30, 16 of 20  28 of 30, 17 of 20  29 of 30, 18 of 20
soft-symbol throughput                         81.85 Msym/s        81.85 Msym/s        81.92 Msym/s
worst unread samples of a channel at the full  120 of 94 (drops)   120 of 94 (drops)   71 of 94
nominal load (``budget_worst``)
engine model against flat timing (the top's)   0.124 ns            5.5 ps              7.3 ps
                                               optimistic          optimistic at most  optimistic at most
=============================================  ==================  ==================  ==================

The engine's worst path between flops was read at +0.376 ns in run ``signoff_clean_6`` (54ecb9d), whose engine
layout is byte for byte that of release 1.2; it was not read again here. The full-load figures come from the
testbench run ``budget_worst`` on the RTL (``buffer_budget_1`` for releases 1.0 and 1.1, ``gapfix_1`` for the
fix), not from the layout.

The top's setup slack fell from +0.417 to +0.157 ns. Its worst path, from ``u_burst_sequencer.port_tags[70]``,
lies inside the top; the engines' later clock adds nothing to it. The hold slack of +0.059 ns is set by the
path from ``u_sample_ingest.g_fifo[6].g_entry[1].stored[17]`` into burst buffer 6's SRAM at the fast corner, in
both modes, under the 0.10 ns that the route stage's hold repair aims at. The skew rose from 0.426 to 0.587 ns:
the engines now sit inside the top's own spread (``clock_balance_1``), and that spread, from the burst buffers'
SRAM clock pins at 3.096 ns to the merge FIFO's gated entries at 3.651 ns, sets it. The insertion of 3.651 ns is
those entries' arrival.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Figure and cause
   * - Skew margin
     - 0.113 ns below the 0.7 ns limit at the slow corner. The merge FIFO's 1,107 gated registers arrive at a
       median of 3.584 ns against 3.364 ns for the top's registers and memories, since their branches behind the
       clock gates grow more from the clock stage's estimate to sign-off's extraction than the rest. The tree
       does not balance that growth.
   * - Hold margin at sign-off below the flow's
     - +0.059 ns at the fast corner into burst buffer 6's SRAM, where the ECO stage's timing of the same
       database reads +0.128 ns and its repair aims at 0.10 ns. Sign-off's extraction makes the ``clk_fe``
       branches below the root slower than the flow's does (0.110 ns more at the SRAM's clock pin, 0.044 ns
       at the launching register); the data path agrees within 5 ps (design specification, Timing closure).
   * - Gap fix limits
     - The engine's gap at a change of slice is 15 idle cycles, 3 above the design specification's 12; the
       budget holds with it in ``budget_worst`` (71 of 94 words), but only on engine 0, in Verilator, at 4
       lanes. The bank swap rule was derived and run at L = 4 only.
   * - Three surviving mutants of the top, none proved
     - 26 of the default draw and 102 and 108 of the control draw survive (29 of 30, 18 of 20; the bars are
       85% and 70%). They were not examined for this release; 26 survived in release 1.1 too, and no
       equivalence proof of it ended (``top_mutants_2``).
   * - Two surviving mutants of the engine
     - 3 and 29 survive the engine testbench (28 of 30, 20 of 20).
   * - Equivalence not a full proof everywhere
     - Sign-off's RTL check rests 378 of 17,119 compare points of the engine and 12 of 46,403 of the top on
       20,000 random cycles (``signoff_clean_7``; release 1.1: 369 of 16,624 and 12 of 46,391).
   * - Checks left out by sign-off
     - DRC density was not checked. The kit's SRAMs are black boxes to DRC and LVS. Power leaves out glitch
       power, and the engine's power comes from the engine testbench's workload (38.41 mW each, 153.7 of the
       top's 198.2 mW). Crossings are judged by structure only.
   * - Views not used by a chip
     - The top's abstract has been read by OpenROAD's LEF reader and checked against its layout, but no
       chip-level placement or routing has used it. The typical corner of the engine's timing models was not
       compared with flat timing.

``signoff/pending`` is empty, because none of these fails a sign-off check of release 1.2.

CI passed from a clean clone of 4984c70, which holds these records on top of 2ddcac9, in 606 s (``ci_8``).
