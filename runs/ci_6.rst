CI from a clean clone of 98551b0
================================

``bash .ci/run`` ran in a fresh clone of 98551b0, which holds the sample counter correction of 63e7360 after
release 1.1, with no build folder and an unset ``HOME`` (the script made an empty one). It passed in 692 s,
closing line ``3 passed, 0 failed``. Every step passed as in ``ci_5``: the benches, mutants and coverage of both
levels, the engine through placement with its checks, both equivalence jobs, the early sign-off of both levels
(the top on the views stage's engine models) and 45 check cases. The commits after 98551b0 change only records.
The random start cases of ``tests/cases/random_start`` are not part of CI.
