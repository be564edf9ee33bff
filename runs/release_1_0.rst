Release 1.0
===========

Release 1.0 of Segura-DFE is the design at commit ccf1a41. Its layouts are those of run ``signoff_clean_2``:
one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh clone of ccf1a41 into an empty build
folder, which built both levels from RTL to GDS and signed them off. The release runs then ran in the same
build folder, at the same commit. To rebuild release 1.0, check out ccf1a41: the commits after it add records and notes and then
change the top's RTL and scan stitching (see the first open item).

Verdicts
--------

==============================  ==========================================================================
Run                             Verdict line
==============================  ==========================================================================
``signoff_clean_2``, engine     ``SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels,
                                faults, record``
``signoff_clean_2``, top        ``SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults,
                                record``
``dfe_engine_release_3``        ``SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, rebuilt, levels,
                                faults``
``dfe_top_release_1``           ``SIGNOFF PASS dfe_top: 31 passed; not applicable: frozen, rebuilt, faults``
==============================  ==========================================================================

Project checks
--------------

Every project check passed in ``signoff_clean_2``, and the kit's extra DRC rules passed on the top in a
run of their own:

======================================  ==========================  ==========================================
Check                                   Engine                      Top
======================================  ==========================  ==========================================
flat timing (both modes, slow and fast) -                           setup 0 (latch ends), hold +0.009 ns slow,
                                                                    +0.031 ns fast
core clock insertion (limit 5.1 ns)     -                           2.971 ns slow, 1.221 ns fast
core clock skew (limit 0.7 ns)          -                           0.457 ns slow, 0.171 ns fast
clock layers rule                       0                           0
padding rule                            0                           0
free Metal4 tracks rule                 0                           0
routed floorplan targets                pass                        pass, 250 pins on their sides
scan shift                              8 chains of 678 flops       8 chains, 4,502 to 4,505 shift cycles
four-state after reset                  -                           10,520 samples, 0 unknown
the kit's extra DRC rules               pass (``signoff_clean_2``)  pass (``drc_extra_top_1``, 862 rules)
hand-off views (``handoff_views_3``)    abstract 0 violations;      abstract 0 violations; notch, ``sym_``
                                        timing model at most        pins and TopMetal2 free
                                        6.5 ps optimistic
======================================  ==========================  ==========================================

Outline
-------

The engine is 1,386.24 by 1,179.36 um (die 1,634,876 um2 against the goal of 1,634,877). The top is
5,652.48 by 2,826.24 um with its north-east quarter (x 2,826.24 to 5,652.48 um, y 1,413.12 to 2,826.24 um)
notched (die 15,975,265 um2 against 15,975,266). Both are the outlines of the RTL freeze.

Key figures
-----------

=================================  ======================  ======================
Figure                             Engine                  Top
=================================  ======================  ======================
setup slack, slow corner           0 (latches borrow)      +0.222 ns
hold slack, every corner and mode  +0.073 ns               +0.009 ns
cells (synthesis)                  38,117                  43,096
utilization                        49.3%                   55.4%
static IR drop                     0.137%                  0.403%
power (typical, workload)          37.08 mW                192.61 mW, four engines
                                                           included
coverage, lines and branches       100%, 100%              99.22%, 98.15%
mutants, all and control           28 of 30, 20 of 20      28 of 30, 16 of 20
soft-symbol throughput             -                       81.85 Msym/s
=================================  ======================  ======================

Open items
----------

Each item below is open in release 1.0, with its figure and cause. None is on ``signoff/pending``, which is
empty, because none fails a sign-off check of release 1.0. The first was found after the release runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Figure and cause
   * - A register read of a burst buffer at ``rst_fe_n`` returns a wrong word
     - Found after the release runs by a new step of the top-level testbench (``buffer_read_reset_1``). If
       ``rst_fe_n`` stops the buffers in the cycle after the sequencer issues a register read of a buffer word,
       the read returns the previous word read from that buffer, where the interface specification allows
       the stored word or 0. Only such register reads during a front-end reset are affected. The RTL is
       corrected at f9971dc, after the release; that correction has passed the testbench, coverage and
       mutants, but has not been laid out or signed off.
   * - Thin hold margin at the top
     - +0.009 ns at the slow corner, beyond the 50 ps hold uncertainty, in both modes and in sign-off and flat
       timing alike. The path is a scan connection with no gate in it, ``u_reg_bank.command_addr[7]/Q`` to
       the ``SCD`` pin of ``u_burst_sequencer.g_word[1].read_ptr[3]``. The capture clock arrives 0.56 ns after
       the launch clock (3.06 against 2.50 ns), and the launching flop's clock-to-output of 0.33 ns with the
       capturing flop's hold time of -0.25 ns leaves 0.009 ns. The path has no hold buffer. A layout change
       near either flop could lose the margin, so a rebuilt top must be judged again.
   * - The top's layout and sign-off time the engines through the flow's own timing model
     - That model is up to 0.124 ns optimistic against flat timing at the engine boundary (``handoff_views_1``),
       because the views stage writes it on the flow's lighter extraction. The top is judged by the project's
       flat timing check, which passes. The hand-off models are at most 6.5 ps optimistic
       (``handoff_views_3``).
   * - Six surviving mutants of the top
     - 1, 26, 99, 101, 107 and 109 of the default draw survive the top-level testbench (``dfe_top_release_1``).
       The bars are met (28 of 30, 16 of 20). After the release, a new check catches 99, four are argued
       from the RTL to be invisible at the ports, and 1 shows only the fault above (tb/README.rst, section
       Mutants of the top that survive).
   * - Buffer budget on paper
     - The derived worst interval takes 94.5 of a channel's 94 free words, because the engine's gap at a
       change of slice is 28 idle cycles, not the 12 that the budget assumes (doc/plan.rst, Buffer budget).
       The testbench's budget run at the full nominal rate measured at most 91 words and no drop, but it does
       not produce the worst interval.
   * - Equivalence not a full proof everywhere
     - Sign-off's RTL check rests 369 of 16,624 compare points of the engine and 12 of 46,391 of the top on
       20,000 random cycles.
   * - Checks left out by sign-off
     - DRC density was not checked. The kit's SRAMs are black boxes to DRC and LVS. Power leaves out glitch
       power, and the engine's power comes from the engine testbench's workload (37.08 mW each, 148.3 of the
       top's 192.6 mW). Crossings are judged by structure only.
   * - Views not used by a chip
     - The top's abstract has been read by OpenROAD's LEF reader and checked against its layout, but no chip-level
       placement or routing has used it. The typical corner of the engine's hand-off models was not compared
       with flat timing.
