CI from clean clones of c91a30e and a41e9e4
===========================================

``bash .ci/run`` ran in a fresh clone of c91a30e with no build folder and an unset ``HOME``. It failed after
569 s (``2 passed, 1 failed``): the check of the placed engine found the spare cells' supply pins off the
grid::

    FAIL supply_pins: 828 supply pins off the grid spare_0_0/VDD spare_0_0/VSS spare_0_1/VDD spare_0_1/VSS spare_0_2/VDD spare_0_2/VSS

The placement stage added the spares after its last ``global_connect``; the later stages joined them, so the
clean runs' grid and LVS checks of the finished layouts had passed. Commit 090e281 joins them where they are
added. The same run passed every other step, the check cases among them.

Run ``ci_10`` then ran in the same way in a fresh clone of a41e9e4, which also holds the engine's chains ending
at the south edge, and passed in 569 s, closing line ``3 passed, 0 failed`` (``make ci`` itself 565 s): the
benches, mutants and coverage of both levels, the engine through placement with its checks, both equivalence
jobs, the early sign-off of both levels and the check cases. The commits after a41e9e4 change only records and
the README. The runs of ``tests/cases/buffer_budget`` (``budget_worst``, ``budget_sixteen``) and the engine unit
testbench are not part of CI.
