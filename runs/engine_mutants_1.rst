Surviving mutants of the engine
===============================

Sign-off's mutant check of the engine leaves two survivors of the default draw, 3 and 29, at 8db5267 as at
releases 1.0 to 1.2 (where 29 was numbered 26 before the gap fix). The engine testbench alone catches 28 of 30
and 20 of 20 in control logic. This work asked of each survivor whether any port sequence within the interface
specification shows it. Neither has one, so no test was written, and a proof with the equivalence checker was
tried for each. The RTL, the draw and the testbench were not changed.

=======  =======================================================  ==============================================
Number   Change                                                   Outcome
=======  =======================================================  ==============================================
3        ``dfe_loop.sv:62``, bit 5 of ``sum_q`` stuck at 1 in     proved equal to the design from a reset
         the compare ``value > 4095`` of ``z_q``'s saturation
29       ``clock_gate.sv:11``, clock inverted at the clock gate   no proof; stays a survivor with its reasoning
         of sample FIFO entry 4 (``u_window.g_fifo[4]``)          and a simulation of the window
=======  =======================================================  ==============================================

The mutant lines of ``--only mutants -j 4`` at 8db5267, on an uncommitted copy of the configuration in the
build folder without the extra bench, give the figures of the engine testbench alone (111 s)::

    PASS  mutants      2 of 2 items passed, 111 s
            note: survivor 3 (all): rtl/engine/dfe_loop.sv:62: u_loop.sum_q[5] stuck at 1 in 'value > 21'sd4095', in the logic of u_loop.z_q (Yosys's $gt, pin A, bit 5 of 21)
            note: survivor 29 (all): rtl/common/clock_gate.sv:11: u_taps.g_ff_group[0].u_gate.clk inverted at pin CLK of u_window.g_fifo[4].u_gate.u_cell

Mutant 3
--------

The slicer input register ``z_q`` takes ``sat13(sum_q)``, which gives 4,095 when the 21-bit final sum is above
4,095, -4,096 when it is below -4,096, and the low 13 bits otherwise. The mutant reads bit 5 of the sum as 1 in
the first compare only. Setting a bit can only raise a non-negative value, and by at most 32. A value up to
4,095 with bit 5 clear is at most 4,063 and becomes at most 4,095, so it stays not above the limit. A value
above the limit stays above it, and a negative value keeps its sign bit. The compare therefore gives the same
result for every sum, and the mutant is a combinational identity. No test can catch it.

``tests/cases/mutants/engine_3.patch`` writes the mutant as a change of the RTL, and
``tools/mutant_proof.sh`` synthesized it and ran both jobs of the equivalence checker, each from a reset of
``rst_core_n`` held for 3 clock ticks, with ``scan_en`` and ``test_mode`` held at 0::

    tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_3.patch $(readlink -f build)/mutproof/run_3 1800

Both jobs passed, the script ended in ``MUTANT PROOF PASS``, and the whole run took 74 s. The mutant's netlist
was proved to act at the ports as its own RTL (job ``netlist``) and as the design's RTL (job ``design``), with
the checker's certificate accepted by its proof checker. The lines are kept in
``tools/mutant_proof_verdicts.txt``.

To see that the job fails on a real difference in the same logic, ``engine_3_bit12.patch`` reads bit 12 of the
sum as 1 in the same compare, so that every non-negative sum saturates. The ``design`` job found the
difference in 28 s (not equivalent, exit 1, the difference shown at the registers of ``z_q``), and the script
ended in ``MUTANT PROOF FAIL``. ``tests/cases/mutants/engine_bench.sh`` runs the engine testbench on a patched
copy of the RTL. Each of its eight runs fails on that patch, for example::

    engine bench: test=workload FAIL: BENCH FAIL: at 23500.0 ns: burst 1 symbol 0 of 66: expected z (-608,1232) got (-608,4095)

and all eight pass on ``engine_3.patch`` and on the design.

Sign-off's own proof of mutant 3 reached its limit of 8 time frames with no output failed, so sign-off counts
the mutant as a survivor, not as proved. Its figure stays at 28 of 30.

Mutant 29
---------

Each of the 16 entries of the sample FIFO (``sample_window``) is a register clocked by its own clock gate, whose
enable is the write of that entry. The mutant inverts the clock at the gate of entry 4. The gate's latch then
opens while the clock is high and the gated clock rises at the falling edge. Entry 4 therefore loads half a
cycle before the design's rising edge, with the same enable (it comes from registers) and the same data (the
sample pin registers, which change only at rising edges). The two differ only between that falling edge and the
next rising edge, and only a read of entry 4 that the rising edge takes sees it. The control pops a sample only
when the FIFO count shows one (``samples_ok`` and ``prefetch_pop`` in ``engine_ctrl``), so a popped entry 4 is
never the entry being written unless the FIFO is full, when write and read pointers meet. The specification
rules that out: the sender counts its 16 sample credits from reset, and the FIFO never overflows. ``head_next``
can read entry 4 of an empty FIFO in that half cycle, but only assertions read it. A reset that falls between
the two edges leaves entry 4 with another stale value, which the next write replaces before any read. In test
mode every gate is open, and the specification defines no port behaviour there that depends on the FIFO's
contents. By this reading no test within the specification can catch the mutant, and none was written.

The reading depends on the credits, so a proof of the engine alone must fail, since a sender that overfills
the FIFO shows the mutant. ``tests/cases/mutants/engine_sample_sender.sv`` puts the engine behind a sender that
sends a sample only against a credit, counted from reset, and ``tools/mutant_proof.sh`` takes it as the top of
both designs (its fifth argument, added in a711bfa)::

    tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_29.patch $(readlink -f build)/mutproof/run_29 3000 \
        tests/cases/mutants/engine_sample_sender.sv

The ``netlist`` job passed, so the mutant's netlist, which has an inverter at the gate's clock pin, acts as its
RTL. The ``design`` job gave no answer: its search for a relation between the registers used up its share of the
budget at 2,009 s, and no run was found in which the designs part. The checker suggested letting the registers
that no reset sets take values chosen after the reset. A second run did so through ``JOB_EXTRA`` (the job line
is in ``tools/mutant_proof_verdicts.txt``), with 2 threads and a budget of 2,400 s. It gave no answer either, at
1,621 s. It found the 21 registers of entry 4 on another clock, with the inverter as the one suspect, and runs
in which they differ from the design's, but no run in which a port showed it. A third run searched only for
registers moved like gates (through ``JOB_EXTRA``, 4 threads), which does not fit this mutant: it ended at once
with no answer, saying that the registers are not the design's moved like gates. A proof needs a relation that
bounds the FIFO count by the sender's credits less the samples and credits in flight, a sum over registers of
both modules. Mutant 29 is therefore not proved and stays a listed survivor with the reasoning above.

A simulation supports the reading, without proving it. ``tests/cases/mutants/engine_29_window.sh`` runs
``sample_window`` beside its mutant for 2 million cycles of random writes, pops, flips and flushes, with pops
that keep to the count as the control does, and compares every output at every rising edge::

    window: 2000000 cycles, 0 writes into a full FIFO, 0 cycles with other outputs, 0 with other markers
    window: 2000000 cycles, 16378 writes into a full FIFO, 6271 cycles with other outputs, 867 with other markers

The first line is seed 1 with writes only into free entries (seeds 2 and 3 give the same zeros), the second
the same seed with writes into a full FIFO as well. The engine testbench passes all eight runs on
``engine_29.patch``, as in sign-off's mutant check.

Sign-off
--------

``signoff run signoff/dfe_engine.toml --only bench,mutants -j 4 --out build/signoff_mutants_engine`` at
466bb62, whose RTL and testbench are those of 8db5267, took 206 s::

    PASS  bench        11 of 11 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 205 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/engine/dfe_loop.sv:62: u_loop.sum_q[5] stuck at 1 in 'value > 21'sd4095', in the logic of u_loop.z_q (Yosys's $gt, pin A, bit 5 of 21)
            note: survivor 29 (all): rtl/common/clock_gate.sv:11: u_taps.g_ff_group[0].u_gate.clk inverted at pin CLK of u_window.g_fifo[4].u_gate.u_cell
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL dfe_engine (not signed off): 2 passed; not run: lock, design, coverage, ...

======================  =====================  =====================  ==========
Item                    Before (8db5267)       After (466bb62)        Bar
======================  =====================  =====================  ==========
mutants, all            28 of 30               28 of 30               26 of 30
mutants, control        20 of 20               20 of 20               14 of 20
survivors               3, 29                  3, 29
proved equal            none                   3
engine bench runs       8 pass                 8 pass                 all pass
engine bench time       not read               2.36 s                 40 s
======================  =====================  =====================  ==========

Sign-off's own proof replaced mutants 21 and 27 as equivalent in both runs, so its figure counts 28 caught of
30 drawn. Its figure does not change, because sign-off does not take the project's proof of 3.

Commands
--------

All from the repository root, with ``B=$(readlink -f build)``. The two proofs at 2 threads ran side by side,
and the bench and window scripts ran at 1 thread beside the first proof of 29 at 4::

    signoff run build/cfg/dfe_engine_alone.toml --only mutants -j 4 --out build/signoff_alone_mutants
    THREADS=4 tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_3.patch $B/mutproof/run_3 1800
    THREADS=4 tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_29.patch $B/mutproof/run_29 3000 \
        tests/cases/mutants/engine_sample_sender.sv
    THREADS=2 tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_3_bit12.patch $B/mutproof/run_3_bit12 900
    THREADS=2 JOB_EXTRA=... tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_29.patch \
        $B/mutproof/run_29_chosen 2400 tests/cases/mutants/engine_sample_sender.sv
    THREADS=4 JOB_EXTRA=... tools/mutant_proof.sh dfe_engine tests/cases/mutants/engine_29.patch \
        $B/mutproof/run_29_moved 2400 tests/cases/mutants/engine_sample_sender.sv
    THREADS=1 tests/cases/mutants/engine_bench.sh tests/cases/mutants/engine_3_bit12.patch
    THREADS=1 tests/cases/mutants/engine_bench.sh tests/cases/mutants/engine_3.patch
    THREADS=1 tests/cases/mutants/engine_bench.sh tests/cases/mutants/engine_29.patch
    THREADS=1 tests/cases/mutants/engine_bench.sh
    THREADS=1 tests/cases/mutants/engine_29_window.sh
    signoff run signoff/dfe_engine.toml --only bench,mutants -j 4 --out build/signoff_mutants_engine

``build/cfg/dfe_engine_alone.toml`` is ``signoff/dfe_engine.toml`` without its ``[[extra_bench]]`` table.

Not done
--------

* No testbench change was made, because by the readings above neither mutant can be caught within the
  specification, so the bench time is unchanged (2.36 s of simulation for the eight runs).
* Mutant 29 has no proof. The checker was tried with three settings of the same environment. A proof by hand
  of the credit bound, or a sequential proof with an invariant given as a hint, was not attempted.
* The sample window simulation covers one instance of the FIFO, at the design's 16 entries, with random moves
  rather than the control's own sequence.
* The second draw (``--seed 2``) was not run again.
