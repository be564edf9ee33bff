Engine release run at ccf1a41
=============================

``signoff run signoff/dfe_engine.toml -j 12 -D build=build --release --out build/signoff_release_engine`` ran
at ccf1a41 in the build folder of run ``signoff_clean_2``, after that run (the clean ``make signoff`` of both
levels) had written its figures, from 00:17 to 00:30 UTC (740 s). At a release only the design's own bench
counts, which is the engine testbench, and the kit's extra DRC rules are left out above 10,000 cells. ::

    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 194 s
            note: survivor 3 (all): rtl/engine/dfe_loop.sv:62: u_loop.sum_q[5] stuck at 1 in 'value > 21'sd4095', ...
            note: survivor 26 (all): rtl/common/clock_gate.sv:11: u_taps.g_ff_group[0].u_gate.clk inverted at pin CLK ...
    PASS  rtl          7 of 7 items passed, 673 s
    PASS  lvs          10 of 10 items passed, 719 s
    PASS  drc          3 of 3 items passed, 730 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=38117 ... power_mw=37.079 period_ns=7.3 setup_slack_ns=0 hold_slack_ns=0.073015 ...
    SIGNOFF PASS dfe_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Coverage 100% of lines and branches and mutants 28 of 30 and 20 of 20, by the engine testbench alone. The two
survivors are those of ``dfe_engine_release_2``. tb/README.rst, section Mutants that survive, argues from the
RTL, without a proof, that neither changes what the engine does at its ports. Every figure matches the record (15 of 15). The whole run of ``signoff_clean_2`` ran the kit's extra
DRC rules on the same GDS and passed.
