CI from a clean clone of b18e552
================================

``env -u HOME bash .ci/run`` ran in a fresh clone of b18e552 (release 1.3) with no build folder. It passed in
1,130 s, closing line ``3 passed, 0 failed`` (``make ci`` itself 1,126 s): the benches, mutants and coverage
of both levels, the unit tests of ``symbol_merge``, ``reg_bank`` and ``ingress_estimator`` from a zero start, a
random start and in four states, the top-level runs ``adapt_off`` and ``reset_fe_ready``, the engine through
placement with its checks, both equivalence jobs, the early sign-off of both levels and the check cases. It
ran beside the top's release run and the kit's extra DRC rules on the same machine, which took most of its
cores, so the time is longer than the 569 s of ``ci_10``; the unit tests and the two runs add about 3 minutes
at 2 threads. The commits after b18e552 change only documents and records. The long top-level runs
(``hold_sustained``, ``drop_range``), the buffer budget runs and the engine unit testbench are not part of CI.
