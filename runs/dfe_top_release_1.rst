Top release run at ccf1a41
==========================

``signoff run signoff/dfe_top.toml -j 12 --release --out build/signoff_release_top`` ran at ccf1a41 in the
build folder of run ``signoff_clean_2``, after the engine's release run, from 00:30 to 01:08 UTC (2,278 s). At a
release only the design's own bench counts, which for the top is the top-level testbench, and the kit's extra
DRC rules are left out above 10,000 cells. The engine stands in the top as a black box whose report and GDS
are those of ``signoff_clean_2``. ::

    PASS  bench        17 of 17 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  slack        45 of 45 items passed, 431 s
            note: timed by the project's Liberty views as given, not flat: dfe_engine
    PASS  power        5 of 5 items passed, 944 s
    PASS  mutants      2 of 2 items passed, 1055 s
            note: survivor 1 (all): rtl/top/burst_buffer.sv:91: g_buffer[7].u_burst_buffer.u_sram.read_enable stuck at 1
            note: survivor 26 (all): rtl/top/burst_sequencer.sv:1226: u_burst_sequencer.forward_hit inverted ...
            note: survivor 99 (control): rtl/top/ingress_estimator.sv:681: u_ingress_estimator.accumulating stuck at 1 ...
            note: survivor 101 (control): rtl/top/burst_sequencer.sv:1311: u_burst_sequencer.stream_owned[15] stuck at 0 ...
            note: survivor 107 (control): rtl/top/burst_sequencer.sv:769: '!tail_zero' stuck at 1 ...
            note: survivor 109 (control): rtl/top/ingress_estimator.sv:202: u_ingress_estimator.issue_tag is never reset
    PASS  rtl          7 of 7 items passed, 1415 s
            note: not a full proof: 12 of 46391 compare points rest on 20000 random cycles (u_burst_sequencer.abort_pending[0], ...
    PASS  lvs          12 of 12 items passed, 2213 s
    PASS  drc          3 of 3 items passed, 2254 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_msym_s=81.85 synth_cells=43096 ... power_mw=192.61 period_ns=7.3
      setup_slack_ns=0.22155 hold_slack_ns=0.0090 ...
    SIGNOFF PASS dfe_top: 31 passed; not applicable: frozen, rebuilt, faults

The top-level testbench alone gives 99.22% of lines, 98.15% of branches and mutants 28 of 30 and 16 of 20
(bars 90%, 85% and 70%). Every figure matches the record (16 of 16). The six survivors have not yet been
examined. The kit's extra DRC rules ran on the same GDS afterwards with ``make drc-extra LEVEL=dfe_top``
(see ``drc_extra_top_1``).
