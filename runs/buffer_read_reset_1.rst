Buffer reads at rst_fe_n
========================

A step added to the ``reset_fe`` run of the top-level testbench after release 1.0 reads word 6 and then word 3
of burst buffer 7 through the register window, with ``rst_fe_n`` falling at each ``clk_core`` cycle of the
second transfer. The interface specification (section Where requests meet) allows the word stored at the
address or, while the buffers are in reset, 0.

Before
------

``signoff run signoff/dfe_top.toml -j 6 --only design,bench`` at c49889e, whose RTL is that of release 1.0::

    FAIL  bench        16 of 17 items passed, 63 s
            fail run/test=reset_fe: BENCH FAIL: at 93370.7 ns: buffer 7 word 3 reads 0051932e when rst_fe_n fell
            at cycle 7 of the read, expected 00201c47 or 0, after: 81.99 us: rst_fe_n at each cycle of a buffer read

The run fails in the same way on the RTL as the mutant check reads it, so the fault is in the design, not in
the simulator. The sequencer issues a buffer read only while its run flag is high, and answers a register read
that it has issued even if the buffers stop in the next cycle. The buffer gated its read enable by its own
copy of the run flag, which falls in that next cycle, so the SRAM did not read and its capture registers kept
the previous word read from that buffer, which the sequencer returned. Release 1.0 has this fault.

Fix
---

The buffer's read enable is the sequencer's read request alone (f9971dc). A read issued before the buffers
stopped takes place, and a register read that arrives while they are stopped is answered with 0 at once, as
before. ``signoff run signoff/dfe_top.toml -j 5 --only design,bench,coverage,mutants`` at f9971dc::

    PASS  bench        17 of 17 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 614 s
    figures: bench_throughput_msym_s=81.85

Lines 99.22%, branches 98.15%, mutants 28 of 30 and 17 of 20. The change touches only the top's RTL. It has not
been synthesized, laid out or signed off: the layouts, sign-off figures and release runs of release 1.0 are
those of the RTL before it.
