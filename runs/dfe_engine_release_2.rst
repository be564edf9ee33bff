Engine release run
==================

``signoff run signoff/dfe_engine.toml -j 12 -D build=build --release`` ran at 740c913 (the engine's inputs as
at 408d2a6) on the build folder of run ``signoff_clean_1``, after that run had recorded its figures. At a
release only the design's own bench counts, which is now the engine testbench, and the kit's extra DRC rules
are left out above 10,000 cells. ::

    PASS  mutants      2 of 2 items passed, 241 s
    PASS  drc          3 of 3 items passed, 815 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 823 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The engine testbench alone catches 28 of 30 mutants and 20 of 20 in control logic, and covers 100% of lines
and branches. The survivors are 3 and 26, which the testbench notes argue change no output. The figures match
the record (15 of 15). The whole run of ``signoff_clean_1`` ran the kit's extra rules on the same GDS and
passed. The top's release run was not made.
