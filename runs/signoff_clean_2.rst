Sign-off of both levels from one clean checkout
===============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of ccf1a41 with an empty build folder,
from 22:21 to 00:14 UTC (6,793 s), and exited with 0. It built the engine from its RTL to GDS and views, ran
``signoff run`` and the project's checks on it, then did the same for the top. Nothing was run again by hand
and nothing was changed in between. ccf1a41 holds the same design inputs as 740c913 (the commits between them
change only records, notes and the README), and both levels' finished DEFs and GDS have the same SHA-256 sums as run
``signoff_clean_1``'s (engine DEF ``bb44266e...``, GDS ``11b7c7da...``; top DEF ``519454a8...``, GDS
``802d9dae...``). Every figure that the run recorded equals the one already in ``runs/signoff.csv``, so the
record did not change.

Engine
------

::

    PASS  bench        11 of 11 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 615 s
    PASS  power        3 of 3 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 898 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  lvs          10 of 10 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 2543 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack 0 (the scan chains' lockup latches borrow), hold +0.073 ns, coverage 100% of lines and branches,
mutants 28 of 30 and 20 of 20, power 37.08 mW, static drop 0.137%, 38,117 cells, utilization 49.3%. The kit's
extra DRC rules ran, since the engine's configuration keeps them in a whole run. The project's checks:

======================================  =========================================================
Check                                   Result
======================================  =========================================================
clock layers                            0 (286 of 1,071 clock nets judged)
padding                                 0 (5,778 padded cells)
free Metal4 tracks                      0
routed floorplan targets                pass
scan shift                              8 chains, each pattern back after 678 cycles
======================================  =========================================================

Top
---

::

    PASS  slack        45 of 45 items passed, 548 s
    PASS  power        5 of 5 items passed, 1384 s
            note: each dfe_engine counts with the 37.08 mW of its own run
    PASS  mutants      2 of 2 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 2381 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 2390 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_msym_s=81.85 synth_cells=43096 die_area_um2=1.5975e+07 ... power_mw=192.61
      period_ns=7.3 setup_slack_ns=0.22155 hold_slack_ns=0.009002 ...
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.222 ns, hold +0.009 ns (a shift-mode scan path, ``u_reg_bank.command_addr[7]`` to the ``SCD`` pin of
``u_burst_sequencer.g_word[1].read_ptr[3]``), coverage 99.22% of lines and 98.15% of branches, mutants 28 of 30
and 16 of 20, static drop 0.403%, utilization 55.4%, 43,096 cells. The project's checks:

======================================  =========================================================
Check                                   Result
======================================  =========================================================
flat timing, func                       setup 0 (latch ends) slow, +1.919 ns fast; hold +0.009 ns
                                        slow, +0.031 ns fast
flat timing, shift                      setup +14.576 ns slow, +17.288 ns fast; hold +0.009 ns
                                        slow, +0.031 ns fast
core clock insertion, slow and fast     2.971 ns, 1.221 ns (limit 5.1 ns)
core clock skew, slow and fast          0.457 ns, 0.171 ns (limit 0.7 ns)
clock layers                            0 (1,178 of 3,696 clock nets judged)
padding                                 0 (15,049 padded cells)
free Metal4 tracks                      0
routed floorplan targets                pass, 250 pins on their sides
scan shift                              8 chains, patterns back after 4,502 to 4,505 cycles
four-state                              10,520 samples after reset, 0 unknown
======================================  =========================================================

Power
-----

The top's 192.61 mW is 148.32 mW for the four engines (37.08 mW each, the engine's own sign-off figure),
2.61 mW for the top's nine SRAMs and 41.68 mW for the top's own cells (``power/instances.tsv`` of this run).
The record's earlier top figure, 138.9 mW (``dfe_top_signoff_2``), counted each engine at 23.73 mW, its figure
when the top-level testbench was the engine's bench. The rise of 53.4 mW is four times the engine's rise.

Not run here
------------

- The release runs at either level (see ``dfe_engine_release_3`` and ``dfe_top_release_1``).
- The kit's extra DRC rules on the top, which its configuration leaves out of a whole run.
