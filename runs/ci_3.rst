CI from a clean clone of 2194246
================================

``bash .ci/run`` ran in a fresh clone of 2194246 with an empty ``HOME`` and no build folder, beside an LVS
run of the top on the same machine. It passed in 747 s, closing line ``3 passed, 0 failed``.

=================================== ====================================================
Step                                Result
=================================== ====================================================
bench, engine and top               PASS (17 of 17 and 15 of 15 items), 12 runs each
mutants, engine and top             PASS (the engine's with its port testbench as an
                                    extra bench, which a release does not count)
coverage, engine and top            PASS
engine through placement            every check PASS
equivalence                         EQUIVALENT in both jobs
early sign-off, engine and top      PARTIAL, nothing failed
check cases                         45 passed, 0 failed
=================================== ====================================================

CI builds no routed layout, so it does not cover the route, ECO and finish stages changed at 19fab5d and
5793b10.
