Hand-off views of release 1.1
=============================

``make handoff THREADS=4`` and then ``make handoff-check THREADS=4`` ran at 3d236a4 in the build folder of run
``signoff_clean_3``, from its sign-off outputs, beside the top's release run. ``make handoff`` reused every
layout stage and the engine's hand-off timing models, which ``make signoff`` had written from the parasitics of
the engine's whole run, and ran the three rules at both levels again. It exited with 0 after 196 s, and
``make handoff-check`` with 0 after 937 s. The manifest's first line reads::

    # hand-off views gathered from build at commit 3d236a4044d1

It lists 28 files, 13 of the engine and 15 of the top, as before. The three rules count 0 at both levels.

Abstracts
---------

::

    pins: 224 in the abstract, 224 in the layout
    abstract violations: 0
    pins: 252 in the abstract, 252 in the layout
    abstract violations: 0
    sym_ pins: 34, their east ends 0.000 to 0.000 um west of the notch's line
    top abstract violations: 0

Engine timing model against flat timing
---------------------------------------

The engine's Liberty files under test are those in ``build/handoff/dfe_engine``, the same files that the top's
stages and its sign-off read in ``build/dfe_engine/handoff_models`` (the top's configuration and the flow's
``ENGINE_TIMING``). The top was timed at the engine boundary with them and flat, with the engines' netlists and
sign-off parasitics, in both modes at the slow and fast corners. For each engine, side and check, the worst
pin's slack in the model lies within 5.2 ps of flat timing (from -0.0052 to +0.0026 ns). Over single pins::

    largest difference of one pin: -0.0084 ns, shift/slow u_engine0/mem_rdata[19] setup (model 3.4178 against 3.4262 ns)
    largest optimism of one pin: +0.0055 ns, func/slow u_engine0/mem_rdata[12] hold (model 2.0494 against 2.0439 ns)
    optimistic pin and check violations: 0
    result: PASS

The tolerance is 10 ps of optimism. Setup of the 56 pins whose loads reach a latch is listed but not compared,
since the model cannot carry the latch's borrowing. The typical corner of the models was not compared. The
views stage's own models, which the top read up to release 1.0, were not compared again (up to 0.124 ns
optimistic in ``handoff_views_1``).
