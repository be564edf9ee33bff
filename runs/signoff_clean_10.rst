Clean run of c605eb8: both levels pass with every project check
===============================================================

Run ``signoff_clean_10`` was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of c605eb8 with
an empty build folder. It exited with 0 after 5,447 s. It is the first clean build with the repairs of the
register port's core reset crossing, ``dsc_ready``'s clear by ``rst_fe_n``, long drops, the estimator's step
code and the owed turn at burst ends, and with the top's pins placed from release 1.2's table:

.. code-block:: text

    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check of both levels passed: the three rules at 0, scan shift (8 chains at each level), the
routed floorplan targets, flat timing, clock insertion and skew through the hierarchy, and the four-state
simulation of the final netlists (10,520 samples, 0 unknown). The crossing check passed 11 of 11 with the
split waivers, and the bench 17 of 17, with the port edge monitor in every run. ``signoff/pending`` held one
row of the project's own, the 3 us holds that ``hold_sustained`` still misses, which sign-off does not judge.

Figures
-------

=============================================  =================================  ==================================
Figure                                         Engine                             Top
=============================================  =================================  ==================================
setup slack, slow corner                       0 (latches borrow); flop to flop   +0.252 ns
                                               +0.368 ns (flow)
hold slack, worst corner and mode              +0.120 ns (fast, both modes)       +0.093 ns (fast, func)
flat timing hold, slow and fast                -                                  +0.264, +0.093 ns
flat timing setup, slow and fast               -                                  0 (latch ends), +2.116 ns
core clock insertion, slow and fast            -                                  3.215, 1.341 ns
core clock skew through the hierarchy          -                                  0.529 ns slow, 0.215 ns fast
cells (synthesis)                              38,925                             44,668 (42,971 logic)
spare and tie cells                            414 (46 groups)                    1,116 (124 groups)
cells placed, spares included                  45,156                             69,119
utilization                                    51.30%                             55.82%
power, typical corner, workload                38.64 mW                           200.32 mW
static IR drop                                 0.134%                             0.420%
mutants, all and control                       28 of 30, 20 of 20                 29 of 30, 18 of 20
coverage, lines and branches                   100%, 100%                         98.90%, 97.68%
soft-symbol throughput                         -                                  81.92 Msym/s
=============================================  =================================  ==================================

The engine's RTL is that of release 1.2, and its layout differs from ``signoff_clean_9``'s by the scan chains,
which now end at its south edge. The top grew by 1,671 synthesized cells, most of them the
drop marks of the long drop repair (``runs/long_drop_1.rst``). Its hold at sign-off, +0.093 ns at the fast
corner, is below the 0.12 ns that the ECO stage aims at and above 0. The surviving mutants are 3 and 29 of the
engine, as before, and 26, 103 and 108 of the top. Mutant 103 (``stream_owned[15]`` stuck at 0 in
``open_ready``) is new with the changed sequencer and takes the place of 102 in the control group.

Layout
------

Finished engine DEF and GDS ``e59db56c...`` and ``64d43385...``, top DEF ``4267b016...`` and GDS ``1ac451cc...``
(sha256). The top's 250 signal pins in the finished DEF have the layer, centre and size of release 1.2's
finished DEF (``ca33783a...``, rebuilt in run ``top_pins_1``), and the engine keeps its 222 signal pins. Both
outlines are unchanged.

Not checked here
----------------

The kit's extra DRC rules ran separately on the same top GDS (``drc_extra_top_7``). The hand-off views and
their checks ran on this build afterwards (``handoff_views_7``). DRC density is not checked, and the SRAMs
are black boxes to DRC and LVS.
