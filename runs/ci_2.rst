CI from a clean clone, with coverage
====================================

``bash .ci/run`` ran in a fresh clone of 1de9ec3 with an empty ``HOME``, no
build folder and ``THREADS=4``, beside a whole sign-off of the top on the same
machine. It passed: ``make ci`` in 1,054 s, closing line ``3 passed, 0
failed``.

=================================== ====================================================
Step                                Result
=================================== ====================================================
bench, engine and top               PASS (13 of 13 items and 15 of 15)
mutants, engine                     PASS, 28 of 30 and 20 of 20 with the engine port
                                    testbench
mutants, top                        PASS
coverage, engine and top            PASS (new in CI from RTL freeze on)
engine through placement, checks    every check of ``make check`` PASS
equivalence                         EQUIVALENT in both jobs
early sign-off, engine and top      PARTIAL, nothing failed
floorplan and scan targets          PASS
check cases                         45 passed, 0 failed
=================================== ====================================================

The lock check was not applicable in the clone, which had no locked folder
beside it. Later commits changed the flat timing check, the floorplan target
check's chain tracer, the top's scan stitching and the top's ECO stage; CI
was not run again on them here.
