Engine scan chains ending at the south edge
===========================================

Run ``signoff_clean_8`` missed setup at the top's ``scan_out[2]`` by 0.417 ns in mode ``func``, and sign-off's
constraint check requires at least 4.0 ns outside on the scan ports there (``signoff_clean_9``). The engine's
chains were walked from the south edge, where its pins are, to the north, so each chain ended at a register
beside the context SRAM, about 1.1 mm from its scan output. Commit 91ab806 walks them toward the south, so
that each chain ends beside its scan output.

The trial ran in a build folder of its own, from a clone of cdc1e88 with the change applied: the engine was
built again from its placement with ``make views THREADS=8``, then the top with ``make finish THREADS=8
ENGINE_TIMING=build/dfe_engine/views`` (the views stage's engine models, since no whole engine sign-off ran),
and ``signoff run signoff/dfe_top.toml -j 8 -D engine_timing=build/dfe_engine/views --only slack,sdc``.

======================================================  ========================  ======================
Figure                                                  Chains end north          Chains end south
======================================================  ========================  ======================
engine view, ``scan_out[2]`` clock to output, least     2.923 ns                  2.304 ns
load, slow corner
engine view, ``scan_out[4]``, the same                  2.477 ns                  1.850 ns
top ECO stage's worst setup, slow corner                +0.177 ns (40% scan       +0.248 ns (4.0 ns)
                                                        budget)
sign-off, top's ``scan_out[2]`` output setup            -0.417 ns                 +1.084 ns
                                                        (``signoff_clean_8``)
sign-off, top's worst setup and hold                    -                         +0.344, +0.149 ns
sign-off, constraint check                              fails at 40%              24 of 24 items pass
======================================================  ========================  ======================

Sign-off's slack check passed every item but the two rows of ``signoff/pending`` for the old misses, under which
nothing failed any more; the rows were taken out. The trial's engine placement and its scan chains were not
signed off, the scan shift check did not run on them, and the top was built on the views stage's engine models
instead of the hand-off models, so a clean run remains to be made.
