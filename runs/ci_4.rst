CI from a clean clone of d3927e3
================================

``bash .ci/run`` ran in a fresh clone of d3927e3 with no build folder and an unset ``HOME`` (the script made
an empty one), beside the extra-rule DRC of the top on the same machine. It passed in 691 s, closing line
``3 passed, 0 failed`` (``make ci`` 685 s). The commits after d3927e3 change only records and the README.

=================================== ====================================================
Step                                Result
=================================== ====================================================
bench, engine and top               passed; the top's 12 runs include the buffer read at
                                    ``rst_fe_n`` that release 1.0 failed
mutants, engine and top             passed
coverage, engine and top            passed
engine through placement            every check passed
equivalence                         EQUIVALENT in both jobs
early sign-off, engine and top      PARTIAL, nothing failed
check cases                         45 passed, 0 failed
=================================== ====================================================

The lock check reported not applicable in that clone, since the locked limits are not beside it. CI builds no
routed layout.
