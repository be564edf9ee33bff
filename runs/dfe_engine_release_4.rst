Engine release run at 3d236a4
=============================

``signoff run signoff/dfe_engine.toml -j 12 -D build=build --release --out build/signoff_release_engine`` ran
at 3d236a4 in the build folder of run ``signoff_clean_3``, after that run had written its figures, from 09:04 to
09:21 UTC (986 s, beside the top's project checks and the hand-off build). At a release only the design's own
bench counts, which is the engine testbench, and the kit's extra DRC rules are left out above 10,000 cells. ::

    PASS  coverage     3 of 3 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 636 s
            note: survivor 3 (all): rtl/engine/dfe_loop.sv:62: u_loop.sum_q[5] stuck at 1 in 'value > 21'sd4095', ...
            note: survivor 26 (all): rtl/common/clock_gate.sv:11: u_taps.g_ff_group[0].u_gate.clk inverted at pin CLK ...
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  lvs          10 of 10 items passed, 974 s
    PASS  drc          3 of 3 items passed, 975 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=38117 ... power_mw=37.079 period_ns=7.3 setup_slack_ns=0 hold_slack_ns=0.073015 ...
    SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The engine's layout and figures are those of release 1.0, and the two survivors are those of
``dfe_engine_release_3``. The whole run of ``signoff_clean_3`` ran the kit's extra DRC rules on the same GDS and
passed.
