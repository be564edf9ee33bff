Top release run at 3d236a4
==========================

``signoff run signoff/dfe_top.toml -j 12 --release --out build/signoff_release_top`` ran at 3d236a4 in the build
folder of run ``signoff_clean_3``, after the engine's release run, from 09:24 to 10:00 UTC (2,163 s, beside the
hand-off build and checks). At a release only the design's own bench counts, which is the top-level
testbench, and the kit's extra DRC rules are left out above 10,000 cells. ::

    PASS  bench        17 of 17 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 354 s
    PASS  slack        45 of 45 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 777 s
    PASS  mutants      2 of 2 items passed, 1007 s
            note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins,
            unused reads or order of words, or scan mode ...
            note: survivor 26 (all): rtl/top/burst_sequencer.sv:1226: u_burst_sequencer.forward_hit inverted ...
            note: survivor 101 (control): rtl/top/burst_sequencer.sv:1311: u_burst_sequencer.stream_owned[15] ...
            note: survivor 107 (control): rtl/top/burst_sequencer.sv:769: '!tail_zero' stuck at 1 ...
            note: survivor 109 (control): rtl/top/ingress_estimator.sv:202: u_ingress_estimator.issue_tag is never reset
    PASS  rtl          7 of 7 items passed, 1307 s
    PASS  lvs          12 of 12 items passed, 2010 s
    PASS  drc          3 of 3 items passed, 2144 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_msym_s=81.85 synth_cells=43242 ... power_mw=194.46 period_ns=7.3
    SIGNOFF PASS dfe_top: 31 passed; not applicable: frozen, rebuilt, faults

Mutants 29 of 30 and 17 of 20 by the top-level testbench alone. Sign-off set mutant 10 aside by its own rule and
drew another in its place, where the whole run of ``signoff_clean_3`` counted it as a survivor, so 10 is listed
with the others in the release record. Every figure matches the record (16 of 16). The kit's extra DRC rules
were not run on this GDS (release record, Open items).
