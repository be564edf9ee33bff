Release 1.3
===========

Release 1.3 of Segura-DFE is commit b18e552, which adds the sign-off record of run ``signoff_clean_10`` to
c605eb8. It corrects four faults of release 1.2 and mends a fifth in part (design review, rows 23 to 27): the
asynchronous clear of ``dsc_ready`` by ``rst_fe_n`` and the core reset's fall used as data in the register port
(``port_edges_1``, ``reset_crossings_1``), drops of more than 32,767 samples (``long_drop_1``), the estimator's
step code at a switch-off (``port_edges_1``), and the samples lost under repeated 3 us holds of ``sym_ready``,
where holds of 2.5 us now lose nothing and holds of 3 us still lose samples (``hold_sustained_1``,
``hold_sustained_2``). The top's pins are release 1.2's (``top_pins_1``). The commit between c605eb8 and b18e552
changes only ``runs/signoff.csv``, which neither the build nor sign-off's checks other than the record read.

How it was built
----------------

Run ``signoff_clean_10``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of c605eb8 with an
empty build folder. It exited with 0 after 5,447 s. The engine was built and signed off, its timing models were
written from its sign-off parasitics, and the top was then built on those models and signed off. The record
that the run wrote is ``runs/signoff.csv`` of b18e552. The release runs, the hand-off views and the extra DRC
rules then ran on that build, at b18e552 where a commit applies:

==========================  ========================================================================
Run                         What
==========================  ========================================================================
``signoff_clean_10``        ``make signoff``: both levels from RTL to GDS, sign-off and the project's
                            checks (5,447 s)
``dfe_engine_release_6``    ``signoff run signoff/dfe_engine.toml -j 11 -D build=build --release``
                            (649 s)
``dfe_top_release_4``       ``signoff run signoff/dfe_top.toml -j 11 --release`` (2,051 s)
``drc_extra_top_7``         the kit's extra DRC rules on the top's GDS (see Extra DRC rules)
``handoff_views_7``         ``make handoff`` and ``make handoff-check`` (``runs/handoff_views_7.rst``)
==========================  ========================================================================

To rebuild release 1.3, check out b18e552 and run ``make signoff``. The finished layouts of ``signoff_clean_10``
are engine DEF ``e59db56c...`` and GDS ``64d43385...``, top DEF ``4267b016...`` and GDS ``1ac451cc...``
(sha256). ``runs/dfe_top_routed.png`` and ``runs/dfe_engine_routed.png`` were drawn with ``make
image-routed`` from those DEF files.

Verdicts
--------

==============================  ==========================================================================
Run                             Verdict line
==============================  ==========================================================================
``signoff_clean_10``, engine    ``SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt,
                                levels, faults, record``
``signoff_clean_10``, top       ``SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults,
                                record``
``dfe_engine_release_6``        ``SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, rebuilt, levels,
                                faults``, record 15 of 15
``dfe_top_release_4``           ``SIGNOFF PASS dfe_top: 31 passed; not applicable: frozen, rebuilt, faults``,
                                record 16 of 16
==============================  ==========================================================================

The release runs ran at b18e552 in the same build folder, the engine's then the top's, each judged by its own
testbench alone. In the top's release run the surviving mutants were again 26, 103 and 108. The project's own
row in ``signoff/pending`` (the 3 us holds) is not judged by sign-off, and the release runs passed with it.

Project checks
--------------

Every project check of the sign-off passed at both levels, in ``signoff_clean_10``. The hand-off checks ran
afterwards (``handoff_views_7``), and their check of the engine's timing models failed:

=========================================  ==========================  ==========================================
Check                                      Engine                      Top
=========================================  ==========================  ==========================================
flat timing (both modes, slow and fast)    -                           setup 0 (latch ends) slow, +2.116 ns fast;
                                                                       hold +0.264 ns slow, +0.093 ns fast
core clock insertion (limit 5.1 ns)        -                           3.215 ns slow, 1.341 ns fast
core clock skew (limit 0.7 ns)             -                           0.529 ns slow, 0.215 ns fast
clock layers rule                          0                           0
padding rule                               0                           0
free Metal4 tracks rule                    0                           0
routed floorplan targets                   pass                        pass
scan shift                                 8 chains of 698 or 699      8 chains, 4,597 to 4,604 shift cycles
                                           flops
four-state after reset                     -                           10,520 samples, 0 unknown
the kit's extra DRC rules                  pass (whole run)            pass (``drc_extra_top_7``)
hand-off views (``handoff_views_7``)       abstract 0 violations;      abstract 0 violations; notch, ``sym_``
                                           timing model up to 12.5 ps  pins and TopMetal2 free
                                           optimistic (fails)
=========================================  ==========================  ==========================================

The clock insertion check at the slow corner::

    insertion: 3.215 ns at g_buffer[4].u_burst_buffer.u_sram.read_data[21]$_DFF_P_/CLK (limit 5.1 ns)
    earliest: 2.686 ns at g_buffer[3].u_burst_buffer.u_sram.u_macro/B_CLK
    skew: 0.529 ns (limit 0.7 ns)
    group top memories: 9 pins, earliest 2.686 ns, latest 3.108 ns
    group top registers: 11034 pins, earliest 2.840 ns, latest 3.215 ns
    group u_engine0: 5598 pins, earliest 2.867 ns, latest 3.026 ns
    group u_engine1: 5598 pins, earliest 2.922 ns, latest 3.081 ns
    group u_engine2: 5598 pins, earliest 2.969 ns, latest 3.128 ns
    group u_engine3: 5598 pins, earliest 2.974 ns, latest 3.133 ns

Tests of the faults
-------------------

The runs that show each fault fail on the RTL of release 1.2 (a1b2fb1) and, but for the 3 us holds, pass on
c605eb8:

==========================================  ===================================  ==================================
Run                                         RTL of release 1.2                   c605eb8
==========================================  ===================================  ==================================
port edge monitor (every top-level run)     ``reset_fe`` fails: ``dsc_ready``    12 of 12 listed runs pass
                                            changes 3.443 ns after an edge
``reset_fe_ready``                          13 transfers, 12 outcomes            84 transfers, 84 outcomes
``tb_reg_bank`` (unit test)                 ``core_ready`` changes 308 times     pass from a zero and a random
                                            between ``clk_reg`` edges            start and in four states
``adapt_off``                               taps of one more update at step      pass, switch-off in all three
                                            code 0                               phases
``drop_range``, 12 forms                    fails from 33,600 samples            12 of 12 pass
``hold_sustained`` with 2.5 us holds        2 of 8 forms pass                    8 of 8 pass
``hold_sustained`` with 3 us holds          0 of 8 pass                          0 of 8 pass (open)
==========================================  ===================================  ==================================

The figures come from the run records named in the first paragraph; ``drop_range`` and the unit tests were run
again on the merged RTL before the clean run, and the top-level runs of the design description pass in the
bench check of ``signoff_clean_10``.

Extra DRC rules
---------------

The top's configuration leaves the kit's extra DRC rules out of its whole run. They ran apart from it, with
``make drc-extra LEVEL=dfe_top THREADS=4`` on a copy of the clean run's finished layouts, whose top GDS has the
same sum as ``signoff_clean_10``'s (``1ac451cc...``), and passed::

    PASS  drc          3 of 3 items passed, 8041 s
            note: density was not checked

(run record ``drc_extra_top_7``). The engine's whole run includes the extra rules.

Outline and pins
----------------

The outlines are those of releases 1.0 to 1.2 and of the RTL freeze: the engine 1,386.24 by 1,179.36 um (die
1,634,876 um2), the top 5,652.48 by 2,826.24 um with its north-east quarter notched (die 15,975,265 um2). The
pins of both levels are those of release 1.2: the finished DEF files of ``signoff_clean_10`` give the top's 250
signal pins and the engine's 222 the layer, centre and size that release 1.2's rebuilt DEF files give them
(``top_pins_1``). In release 1.2 the top's pins came from the pin placer, which moved them with every new
netlist; they now come from a table written from release 1.2's floorplan.

Releases 1.1, 1.2 and 1.3
-------------------------

=============================================  ==================  ==================  ==================
Figure                                         Release 1.1         Release 1.2         Release 1.3
=============================================  ==================  ==================  ==================
engine setup slack, slow corner                0 (latches borrow)  0 (latches borrow)  0 (latches borrow)
engine hold slack                              +0.073 ns           +0.072 ns           +0.120 ns
top setup slack, slow corner                   +0.417 ns           +0.157 ns           +0.252 ns
top hold slack, worst corner and mode          +0.109 ns           +0.059 ns           +0.093 ns
top flat timing, hold slow and fast            +0.221, +0.081 ns   +0.194, +0.059 ns   +0.264, +0.093 ns
core clock insertion, slow and fast            3.614, 1.513 ns     3.651, 1.538 ns     3.215, 1.341 ns
core clock skew, slow and fast                 0.426, 0.226 ns     0.587, 0.233 ns     0.529, 0.215 ns
port registers in shift, from their mean       0.255 ns            0.296 ns            0.255 ns
cells (synthesis), engine and top              38,117 and 43,242   38,925 and 43,088   38,925 and 44,668
spare and tie cells, engine and top            none                none                414 and 1,116
cells placed at the top                        66,242              64,956              69,119
utilization, engine and top                    49.3%, 55.7%        50.4%, 55.6%        51.3%, 55.8%
power, engine and top (typical, workload)      37.08, 194.46 mW    38.41, 198.25 mW    38.64, 200.32 mW
static IR drop, engine and top                 0.137%, 0.403%      0.131%, 0.418%      0.134%, 0.420%
coverage of the top, lines and branches        99.22%, 98.15%      98.88%, 97.64%      98.90%, 97.68%
mutants of the engine, all and control         28 of 30, 20 of 20  28 of 30, 20 of 20  28 of 30, 20 of 20
mutants of the top, all and control            28 of 30, 17 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20
soft-symbol throughput                         81.85 Msym/s        81.92 Msym/s        81.92 Msym/s
worst unread samples of a channel at the full  120 of 94 (drops)   71 of 94            61 of 94
nominal load (``budget_worst``)
engine model against flat timing (the top's)   5.5 ps              7.3 ps              12.5 ps
                                               optimistic at most  optimistic at most  optimistic at most
=============================================  ==================  ==================  ==================

The full-load and hold figures come from testbench runs on the RTL, not from the layout. The top's hold slack
of +0.093 ns is set by the path from ``u_sample_ingest.g_channel[12].count[14]`` into burst buffer 6's SRAM at
the fast corner, the same kind of path as in release 1.2, and lies below the 0.12 ns that the ECO stage aims at.
The top grew by 1,580 synthesized cells against release 1.2, most of them the drop marks of the long drop
repair, and by 1,116 spare and tie cells.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Figure and cause
   * - 3 us holds of ``sym_ready``
     - At the testbench's sustained workload, holds of 3 us every 33 us lose 1 to 8 samples in every form of
       ``hold_sustained``, first in holds 3 to 17, against the interface specification's 3 us. After a hold,
       the channels later in an engine's order wait a median of 2.6 us for their next slice, and 5.1 us or more
       one time in ten, while a channel at its usual peak has room for about 0.8 us. Changes of the sequencer
       tried on copies passed at most 3 of 8 forms (``hold_sustained_2``). Holds of 2.5 us lose nothing. The
       row stands in ``signoff/pending``.
   * - Top hold margin
     - +0.093 ns at sign-off against the 0.12 ns the flow aims at, into burst buffer 6's SRAM at the fast corner.
   * - Engine timing models
     - The hand-off check of the engine's models fails: at ``sym_data[22]``, on all four engines at the slow
       corner, the models read 10.1 to 12.5 ps more hold slack than flat timing, against the 10 ps the check
       allows, where flat timing gives 0.83 ns or more. At the fast corner, where hold binds, they are within
       5.3 ps. The cause was not traced (``handoff_views_7``).
   * - Surviving mutants
     - Top 26, 103 and 108, engine 3 and 29. Mutant 103 (``stream_owned[15]`` stuck at 0 in ``open_ready``) is
       new with the changed sequencer. On a copy of b18e552 with it, ``hold_sustained`` with 2.5 us holds (eight
       forms) and ``budget_sixteen`` observing engine 3 passed too, so no run of the testbench kills it yet,
       and its effect was not reasoned out. Engine 3 was proved equal to the design (``engine_mutants_1``); the
       others have their reasoning in ``engine_mutants_1`` and ``top_mutants_3``.
   * - Partial proofs
     - Sign-off's check of the final netlists against the RTL rests 379 of the engine's 17,119 compare points and
       12 of the top's 46,748 on 20,000 random cycles.
   * - Not checked
     - DRC density; the SRAMs inside, as black boxes to DRC and LVS; a chip-level placement or route on the top's
       abstract.
