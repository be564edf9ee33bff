Hand-off views of the signed-off layouts
========================================

``make handoff THREADS=4`` and then ``make -j4 handoff-check THREADS=4`` ran at ccf1a41 in the build folder of
run ``signoff_clean_2`` (the clean checkout of both levels), from its sign-off outputs. ``make handoff`` reused
every layout stage, ran the three rules at both levels again and wrote the engine's hand-off timing models,
one session for each corner, from the parasitics of that run. It exited with 0 after 179 s, and
``make handoff-check`` with 0 after 236 s. The manifest's first line reads::

    # hand-off views gathered from build at commit ccf1a41881f4

It lists 28 files: 13 of the engine (LEF, Liberty at three corners, netlists with and without supply pins,
SPEF, SDC of ``func`` and ``shift``, GDS, the three rule reports) and 15 of the top (the same, and the netlists
of the whole block with and without supply pins). The three rules count 0 at both levels.

Abstracts
---------

::

    == handoff: engine abstract against its layout
    pins: 224 in the abstract, 224 in the layout
    abstract violations: 0
    == handoff: top abstract against its layout, the engines' SRAMs exempt
    pins: 252 in the abstract, 252 in the layout
    abstract violations: 0
    == handoff: top abstract
    sym_ pins: 34, their east ends 0.000 to 0.000 um west of the notch's line
    top abstract violations: 0

The engine's reserved Metal4 tracks stay open in its abstract and in the top's, on the grid of all four
placements. The top's abstract leaves the north-east quarter and TopMetal2 free.

Engine timing model against flat timing
---------------------------------------

The top was timed twice at the engine boundary, in both modes at the slow and fast corners: once with the
engine's hand-off Liberty and once flat, with the engines' netlists and sign-off parasitics. For each engine,
side and check, the worst pin's slack in the model lies within 2.4 ps of flat timing (from -0.0024 to
+0.0022 ns). Over single pins::

    largest difference of one pin: -0.0099 ns, shift/slow u_engine3/mem_rdata[12] setup (model 1.3387 against 1.3486 ns)
    largest optimism of one pin: +0.0065 ns, func/slow u_engine3/mem_rdata[19] hold (model 3.7465 against 3.74 ns)
    optimistic pin and check violations: 0
    result: PASS

The tolerance is 10 ps of optimism. Setup of the 56 pins whose loads reach a latch is listed but not compared,
since the model cannot carry the latch's borrowing. The typical corner of the models was not compared.

The same checks, run on the layouts of 740c913 in the build folder of ``signoff_clean_1``, gave the same lines.
