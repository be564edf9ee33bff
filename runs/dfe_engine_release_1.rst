Engine release run
==================

``signoff run signoff/dfe_engine.toml --release -j 6`` ran on the engine's routed layout of
``dfe_engine_signoff_3`` (the same database, rebuilt byte for byte by make at 5e17d21), with the top-level
testbench at 244a65c, which adds the ``slices`` and ``budget`` runs. At a release an extra bench does not
count, and the kit's extra DRC rules are left out above 10,000 cells.

::

    FAIL  mutants      1 of 2 items passed, 1374 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: ... setup_slack_ns=0 hold_slack_ns=0.073015 ...
    SIGNOFF FAIL dfe_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed, coverage included (the top-level testbench alone reaches the bar). The survivors
are 3, 7, 12, 26, 30 and 93. The testbench notes give, for each, why no test at the top's ports reaches it
(3 and 26 change no output, 7 and 93 differ only while the engine is in reset, 12 and 30 need a request or a
timing bound that the top cannot produce). The engine port testbench catches 7, 12, 30 and 93, but it is an
extra bench. Closing the bar needs that testbench grown into a full engine bench and named as the engine's
own (testbench notes, section Which bench counts at a release). This was not done, and the engine's
release stays failed.
