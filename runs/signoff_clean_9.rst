Clean run of e556745: every check but the top's scan port budgets
===================================================================

Run ``signoff_clean_9`` was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of e556745 with
an empty build folder. It stopped with exit code 2 after 4,847 s. It is the first clean build with the spare
cells, the kit's via resistance in the flow, the engine's ECO stage, the trunk sizing on global routes and the
ECO's stacking of the last jogging clock pins, and with the scan ports budgeted in ``func`` at 40% of their
clock's period (a67f7ce, taken back in 9149738):

.. code-block:: text

    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  sdc          22 of 24 items passed, 601 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 3.906] ns against the
                 mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 2.92] ns against the
                 mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4)
    SIGNOFF FAIL dfe_top (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, faults, record

Every other check of both levels passed, the top's slack check among them (45 of 45), and so did every project
check: the three rules at 0 at both levels, flat timing, clock insertion, scan shift, four-state, floorplan
targets. Sign-off's constraint check takes at least 4 ns outside for ports that the specification gives no
budget of their own, so the 40% share of a67f7ce is below its bar. Commit 9149738 gives the scan ports 4.0 ns
again, and with it the setup miss at ``scan_out[2]`` of ``signoff_clean_8`` is open again (``signoff/pending``).
Neither setting both meets the bar and passes setup on this layout; the chains' ends need to move (see Next).

Figures
-------

=============================================  =================================  ==================================
Figure                                         Engine                             Top
=============================================  =================================  ==================================
setup slack, slow corner                       0 (latches borrow); flop to flop   +0.263 ns
                                               +0.327 ns
hold slack, worst corner and mode              +0.124 ns (fast, both modes)       +0.140 ns (fast, func)
ECO stage's last hold reading, fast            +0.125 ns                          +0.147 ns
flat timing hold, slow and fast                -                                  +0.355, +0.134 ns
flat timing setup, slow and fast               -                                  0 (latch ends), +1.752 ns
core clock insertion, slow and fast            -                                  2.900, 1.293 ns
core clock skew through the hierarchy          -                                  0.442 ns slow, 0.253 ns fast
cells (synthesis)                              38,925                             42,997
spare and tie cells                            414 (46 groups, 1.06%)             1,107 (123 groups, 2.57%)
cells placed, spares included                  45,058                             68,210
utilization                                    51.14%                             55.74%
power, typical corner, workload                38.49 mW                           198.42 mW
static IR drop                                 0.147%                             0.418%
mutants, all and control                       28 of 30, 20 of 20                 29 of 30, 18 of 20
coverage, lines and branches                   100%, 100%                         98.88%, 97.64%
soft-symbol throughput                         -                                  81.92 Msym/s
=============================================  =================================  ==================================

The spares count in the placed cells and the utilization: 4,590 um2 in the engine (0.29 points of its 1.596
mm2 core) and 12,274 um2 of the top's own. Their leakage at the typical corner is 0.065 uW in each engine and
0.174 uW in the top (``scripts/handoff/spares.py`` with the kit's typical Liberty), beside 9.4 and 19.4 uW of
leakage for the levels by sign-off's power check; sign-off's power figures include them. The surviving mutants
are those of release 1.2: 3 and 29 of the engine, 26, 102 and 108 of the top (run records Engine mutants and
Top mutants, third round).

Against release 1.2 (``signoff_clean_7``), the top's hold at sign-off went from +0.059 to +0.140 ns and flat
timing's from +0.059 to +0.134 ns at the fast corner, the core clock skew from 0.587 to 0.442 ns and the
insertion from 3.651 to 2.900 ns at the slow corner, and the engine's hold from +0.072 to +0.124 ns. The top's
setup slack rose from +0.157 to +0.263 ns, and the engine's flop-to-flop setup fell from +0.376 to +0.327 ns.
The flow's ECO stage read the worst hold within 7 ps of sign-off at the top and 1 ps at the engine.

Layout
------

The engine's finished DEF and GDS (``4688d2a9...``, ``ad678f34...``) are those of ``signoff_clean_8``. The top's
(DEF ``95b20e31...``, GDS ``c23179f0...``) equal those of a top built at e556745 on a copy of that engine,
from which ``runs/dfe_top_routed_e556745.png`` and ``runs/dfe_engine_routed_e556745.png`` were drawn with
``make image-routed``. The kit's extra DRC rules passed on that top GDS (``drc_extra_top_6``). The outlines
are those of release 1.2, and so are the engine's 222 signal pins. The top's 250 signal pins keep their edges
and layers, but 184 of them lie elsewhere along their edge than in release 1.2, by up to 399 um (comparison of
the views stage's LEF files of ``signoff_clean_7`` and this run), so a chip built on release 1.2's abstract
would need its routing to them redone.

Next
----

The func-mode path from each engine 3 scan output to the top's scan output must fit 4.0 ns outside. Engine 3's
``scan_out[2]`` leaves its pin 3.51 ns after the engine's clock pin, because its chain ends at a register beside
the context SRAM at the far side of the engine from the pins. Ending each engine chain at the register nearest
its scan output, or ending the top's chains in engine 2, nearer the scan outputs, would shorten the path; neither
was tried.
