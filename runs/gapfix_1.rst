Engine gap fix in the RTL
=========================

The testbench run ``budget_worst`` failed on the design at 8064535: at the full nominal load on engine 0's four
channels, channel 1 reached at least 110 unread samples against the budget of 94 and 17 samples were dropped
(run record Buffer budget at the full nominal load). The cause was the engine's gap of 34 cycles from the last
symbol of one slice to the first of the next (run record Idle gap at a change of slice). The patch traced there,
``tests/cases/buffer_budget/gap.patch``, is now applied to ``rtl/`` at a3a3172 without change. The gap is 21
cycles, and ``budget_worst`` passes in all eight forms with at most 71 unread samples.

Change
------

* Direct prefetch. Once the sample FIFO holds exactly the samples that the running slice still takes, an
  arriving sample of the next slice goes straight into the prefetch window and returns its credit at once. Two
  new assertions in ``engine_ctrl`` check that such a window starts on the sample marked by ``smp_next`` and
  holds no other marked sample.
* Earlier change-over. The banks change over once no token of the running slice is left except its flush
  token, and that token is past its history shift (stage P + 6), instead of once the pipeline is empty.
* Sample FIFO and credits from 8 to 16 (``SMP_CREDITS`` in ``dfe_pkg``), with the top's credit counter
  ``smp_used`` one bit wider.

The engine testbench now takes its sample credits from ``dfe_pkg`` instead of a fixed 8 (f0a0596). Its
``stalls`` run must see all 16 credits out with none returned for at least 20 cycles, which leaves 16 samples
in the FIFO. That run held them for up to 369 cycles. With the RTL of 8064535 and the new testbench, built in
Verilator outside the repository, the check fails as it should::

    BENCH FAIL: at 127371.7 ns: the sample FIFO never held 16 samples for 20 cycles (longest 0 cycles with 16 of 8 credits out)

``budget_worst`` stays out of the design description. The description holds its limit of 12 runs, and
``budget_worst`` does not check the widest gap against the burst-to-burst bound, the number of slices or the
exact position reads, which ``budget`` checks, so it cannot take the place of ``budget``.

Buffer budget
-------------

``tests/cases/buffer_budget/run.sh`` ran every form at a3a3172 (Verilator, 3 build threads). The script now
passes plusargs to its runs (208d3dc). The column before is the design's column of the run record Idle gap
at a change of slice, whose RTL and testbench equal those of 8064535. Its default form was run again here on a
copy of 8064535 with the same result::

    RESULT channel 1: most unread samples at least 110 (at 80.81 us), at most 110, exact reads up to 110; budget 94; 17 samples dropped
    buffer budget: budget_worst FAIL

After the fix, in the default form::

    RESULT widest gap between two slices while bursts were offered, away from the hold: 21.0 clk_core cycles from last to first symbol
    RESULT channel 3: most unread samples at least 66 (at 47.85 us), at most 66, exact reads up to 66; budget 94; 0 samples dropped
    buffer budget: budget_worst PASS

Most unread is the largest certain count over channels 0 to 3 (channel in parentheses), and dropped is the
total over the channels.

=====================================  =================  =================
Form (plusargs)                        Before (8064535)   After (a3a3172)
=====================================  =================  =================
default, gap (last to first symbol)    34                 21
default                                110 (1), 17        66 (3), 0
``+hold_ns=0``                         102 (2), 2         61 (1), 0
``+uniform``                           99 (2), 2          71 (3), 0
``+uniform +hold_ns=0``                99 (2), 4          58 (1), 0
bursts of 700                          110 (0), 5         70 (3), 0
bursts of 2,000 for 300 us             120 (2), 2         70 (2), 0
the same, ``+hold_ns=0``               110 (0), 14        70 (0), 0
``+uniform +spacing=115``              53 (1), 0          51 (2), 0
forms that pass                        1 of 8             8 of 8
``budget`` run, most unread            91                 52
=====================================  =================  =================

Every figure after the fix equals the ``gap.patch`` column of the run record Idle gap at a change of slice. In
the ``+uniform +spacing=115`` form the widest gap is 47 cycles, the seeded first slice queued late that the
same record traced. In the ``budget`` run the slices have 4 to 25 symbols (mean 18.4) and the longest gap is 21
cycles.

Holding ``sym_ready`` low
-------------------------

``budget_worst`` ran with longer holds of ``sym_ready`` (``+hold_ns``), starting at 30 us as in the default.

===========  ======================  =======================  =======
Hold         Form                    Most unread, dropped     Verdict
===========  ======================  =======================  =======
1 us         default                 66 (3), 0                pass
2 us         default                 88 (3), 0                pass
3 us         default                 82 (3), 0                pass
4 us         default                 102 (0), 2               fail
5 us         default                 not read                 fail
2 us         bursts of 2,000         70 (1), 0                pass
3 us         bursts of 2,000         85 (0), 0                pass
===========  ======================  =======================  =======

The interface specification keeps its limit of 1 us at the full nominal load (section Holding sym_ready low).
The workload figures in that section (holds of 3.5 and 4 us) were not measured again.

Benches, coverage and mutants
-----------------------------

Both sign-off configurations ran with ``--only lock,design,bench,coverage,mutants`` and 3 jobs at fbd88b9,
whose RTL and testbenches are those of a3a3172 and f0a0596:
``signoff run signoff/dfe_engine.toml -j 3 -D build=build --only lock,design,bench,coverage,mutants --out
build/signoff_gapfix_engine`` and the same for ``signoff/dfe_top.toml`` with ``--out
build/signoff_gapfix_top``.

======================  ==========================  ==========================  ==========
Item                    Engine                      Top                         Bar
======================  ==========================  ==========================  ==========
bench                   11 of 11 items              17 of 17 items              all pass
lines                   100% (648 of 648)           98.88% (2,290 of 2,316)     90%
branches                100% (240 of 240)           97.64% (744 of 762)         90%
mutants, all            28 of 30 (93.3%)            29 of 30 (96.7%)            85%
mutants, control        20 of 20 (100%)             18 of 20 (90%)              70%
verdict                 SIGNOFF PARTIAL, 5 passed   SIGNOFF PARTIAL, 5 passed
======================  ==========================  ==========================  ==========

Every group that ran passed, and PARTIAL only says that the other groups were left out.

The engine's survivors are 3 (``dfe_loop.sv:62``, bit 5 of the final sum stuck at 1 in the compare) and 29
(the clock of sample FIFO entry 4 inverted at its gate), the same two kinds as in the testbench guide. By
reading, not by proof, the guide's reasoning for the FIFO entry still applies: the entry's enable is now also
gated by the direct prefetch, which comes from registers and is stable through the cycle, and a sample that
goes to the prefetch window writes no entry. The top's survivors are 26, 102 and 108, the three
``burst_sequencer`` mutants that the testbench guide already explains (there numbered 26, 101 and 107). At
ebd5c88 the top had 29 of 30 and 17 of 20, with 99.22% of lines and 98.15% of branches. The top-level
testbench never takes a prefetch sample from the FIFO's head (``sample_window.sv:65``), because in its traffic
every window sample goes straight to the prefetch window. The engine testbench covers that branch.

The ``workload`` run gives 81.92 Msym/s (81.85 before), and the ``budget`` and ``slices`` runs report a
widest gap of 21 cycles.

``tests/cases/random_start/run.sh`` passed all nine cases in the four-state simulator, through a copy of the
project's simulator wrapper with 3 threads instead of 4. The engine unit testbench passed its 24 Verilator
runs at LANES 4 and 6 (``tests/engine/run.sh 4 6``), each case also from a random start. Its four-state runs
were not run.

Trial layout of the engine
--------------------------

``make route LEVEL=dfe_engine THREADS=3`` and ``make finish views LEVEL=dfe_engine THREADS=3`` built the engine
at a3a3172 from an empty build folder, in the fixed outline and with the flow, constraints and sign-off
configuration unchanged. The whole build took about 7 minutes. Then ``signoff run signoff/dfe_engine.toml -j 3
-D build=build --only lock,design,size,placement,slack,electrical --out build/signoff_gapfix_engine_layout``
passed all six groups::

    PASS  size         2 of 2 items passed, 22 s
            note: the design has 37645 of the 76000 cells planned
    PASS  placement    3 of 3 items passed, 48 s
    PASS  electrical   19 of 19 items passed, 391 s
    PASS  slack        39 of 39 items passed, 392 s
    figures: synth_cells=38925 die_area_um2=1.6349e+06 core_area_um2=1.596e+06 cell_area_um2=7.1144e+05 period_ns=7.3 setup_slack_ns=0 hold_slack_ns=0.072126

==============================  ======================  ======================
Figure                          Release 1.0 layout      Trial at a3a3172
==============================  ======================  ======================
synthesized cells (logic)       38,117 (37,028)         38,925 (37,645)
placed cells                    not recorded            43,629
cell area (no fill), SRAM       693,431 um2, 93,181     711,443 um2, 93,181
core                            1.596 mm2               1.596 mm2
utilization                     49.3%                   50.4%
setup slack                     0                       0
hold slack (fast corner)        +0.073 ns               +0.072 ns
wire length                     2,139,962 um            2,151,757 um
==============================  ======================  ======================

Setup slack is 0 because the scan lockup latches borrow, as at the release. The worst setup slack without
latch ends is +0.436 ns at the slow corner (``u_taps.pending[18]``), from the finish stage's own report. The
worst hold path at the fast corner is ``mem_addr[5]`` into its port register. Utilization is 50.4%, 0.4 points
above the plan's 50%, and the project's floorplan target check on the routed layout
(``make floorplan-targets-routed``) passes its band of 50% +/- 5. The three manufacturability rules
(``make rules``) report 0 violations each on this layout.

The router reported one dead end on Metal4 at (294.24, 103.98), where more nets than tracks met::

    Violations left: 1 DeadEnd.
      1 at ( 294.24 103.98 ) - ( 294.24 103.98 ): more nets than tracks

The sign-off routing check, ``--only routing --out build/signoff_gapfix_engine_routing``, passed 6 of 6 items
on the finished DEF, with 0 of 43,837 signal nets open, 0 shorts and 0 rule violations. The dead end is
therefore a loose wire end and not an open net, but it was not looked at in the layout.

Not run
-------

* The trial layout is not signed off. Of the layout checks only size, placement, slack, electrical and
  routing ran, with no equivalence, DRC, LVS, antenna, IR drop, power, clock or gate-level simulation check.
  The top was not synthesized or laid out with the changed sequencer and the new engine views.
* No flat timing of the top with the new engine, and no new views of the engine at the top.
* ``budget_worst`` ran on engine 0 only and in Verilator only.
* The engine unit testbench (``tests/engine``) still sends against 8 sample credits, half the FIFO.

Open
----

* The change alters the architecture (credits and swap rule of the design specification) and has not had a
  design review.
* The router's dead end on Metal4 was not examined, although sign-off's routing check finds no open net.
* The gap is 15 idle cycles at L = 4, not the 12 of the original plan. The swap rule has no cycle of margin at
  L = 4 and was derived and run at L = 4 only.
* The engine's extra bench in its sign-off configuration still lists the top's ``budget`` run, which is
  unchanged.
* The README and the integration notes do not yet say that the head of the repository has this RTL change
  after release 1.1.
