CI from a clean clone of b9fda42
================================

``bash .ci/run`` ran in a fresh clone of b9fda42 (release 1.1's records on top of 3d236a4) with no build folder
and an unset ``HOME`` (the script made an empty one). It passed in 620 s, closing line ``3 passed, 0 failed``
(``make ci`` 612 s). The commits after b9fda42 change only records, notes and the README, and add the random
start cases in ``tests/cases/random_start``, which CI does not run.

=================================== ====================================================
Step                                Result
=================================== ====================================================
bench, engine and top               passed
mutants, engine and top             passed
coverage, engine and top            passed
engine through placement            every check passed
equivalence                         EQUIVALENT in both jobs
early sign-off, engine and top      PARTIAL, nothing failed; the top's early check
                                    synthesized the top on the views stage's engine
                                    models (``ENGINE_TIMING``), since CI has no engine
                                    sign-off
check cases                         45 passed, 0 failed
=================================== ====================================================

The lock check reported not applicable in that clone, since the locked limits are not beside it. CI builds no
routed layout.
