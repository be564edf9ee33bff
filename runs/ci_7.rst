CI from a clean clone of 9d30b82
================================

``bash .ci/run`` ran in a fresh clone of 9d30b82 with no build folder and an unset ``HOME`` (the script made an
empty one). It passed in 654 s, closing line ``3 passed, 0 failed``. 9d30b82 holds, after release 1.1, the
sample counter correction, the testbench's random starts of ``reset_fe`` and ``reset_core``, the engine's slice
gap fix and the top ECO's clock jog step. Every step passed as in ``ci_6``: the benches, mutants and coverage
of both levels, the engine through placement with its checks, both equivalence jobs, the early sign-off of both
levels and the check cases. The later commits change only records and documents. The runs of
``tests/cases/buffer_budget`` and ``tests/cases/random_start`` are not part of CI.
