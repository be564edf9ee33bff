Random start values of the top
==============================

Runs of the top-level testbench fail on the design at d521996 when the simulation starts from some random
register values, although every run holds all three resets from time 0 for 255 ns, more than the minimum
length of 200 ns, with every clock running. The cause is the per-channel sample counter of ``sample_ingest``
(``g_channel[c].count``, 16 bits for each of the 16 channels), which can keep its power-up value through that
reset in the RTL. This is a fault of the design's RTL, not of the testbench. The RTL is not changed here. The
proposed fix is ``tests/cases/random_start/fix.patch``.

Cause
-----

The counter is cleared asynchronously by the synchronized front-end reset and clocked through a gate that
opens only in a cycle with a valid sample of its channel. While ``rst_fe_n`` is held, ``in_valid`` is held
low, so the gate stays closed for the whole reset. In the RTL the asynchronous clear acts on a falling edge of
the synchronized reset. When that reset is already low as the simulation starts, no falling edge occurs, the
counter never sees a clock edge during the reset, and it leaves the reset with its power-up value. By the
RTL this happens in Verilator when the synchronized reset starts low (``u_fe_reset`` starting at 0 with
``test_mode`` low), and in the four-state simulator with only ``sample_ingest`` drawn in two states, where
the module sees its reset input low from the start.

A probe bound into the testbench printed the counters at the release of ``rst_fe_n`` in Verilator
(``+verilator+rand+reset+2``). At seed 10 all 16 were nonzero::

    probe: count of channel 0 at the release of rst_fe_n: 16303
    probe: count of channel 1 at the release of rst_fe_n: 30006
    probe: count of channel 2 at the release of rst_fe_n: 26196

At seeds 1, 2 and 21, where the runs pass, all 16 read 0. In the four-state simulator at seed 1, the reset
input of ``sample_ingest`` read 0 at time 0, and channel 10's counter held 78 (0x004e) from then to the
release. Its first marker into buffer 5 then carried that count (``8000004e``).

Every channel then counts from its power-up value, so the markers tell the sequencer wrong positions. A burst
is read from the wrong samples, or waits for samples that arrive thousands of samples later, or is rejected.
``reset_all`` passes because it judges no traffic before its first reset of all domains in mid-traffic, and
that reset gives the synchronized reset a falling edge. ``rst_core_n`` does not clear the counters, because
the interface specification (section Resets) lets the counts advance through a core reset. For that reason
``reset_core`` fails only after its core reset at seeds 2 to 6, when the positions are learned again.

Design or testbench
-------------------

The interface specification (section Resets) allows what the testbench does: each reset held for at least
200 ns with every clock running. It also says that ``rst_fe_n`` restarts every sample count at 0, and the
requirements ask for the resets to be tested from a random start state. In silicon the flop's clear acts on
the level of its reset, so the counter is cleared. The RTL does not describe that hardware for a reset held
from power-up, so the RTL is at fault. Sign-off's gate-level runs from random values at seeds 1 to 3 do not
show the difference, because the RTL passes at those seeds too. The register bank's counters (3397bb4) and
the sequencer's positions (3966c46) already open their clock gates during reset for this reason. The sample
counters lack it.

Fix
---

``fix.patch`` adds ``!rst_n`` to the enable of each counter's clock gate, so that the counter is clocked
and cleared at every ``clk_fe`` edge of the reset. After the release the enable is as before. The patch
adds one term to each of 16 gate enables. It has not been synthesized, proved equivalent or laid out.

Runs
----

The design at d521996 and a copy of its RTL with ``fix.patch`` applied, outside the repository, were run as
follows:

* Verilator, built from the design description's file list, every run of the testbench with
  ``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 30 (360 runs each)
* the same Verilator build of the patched copy, every run with the plusargs of the design description and no
  seed, as sign-off's bench check gives them
* the four-state simulator, with the file list of ``tests/run_bench_4state.sh`` and ``sample_ingest``
  drawn in two states, every run at seed 1 on the design, and every run at seeds 1 to 6 on the patched
  copy
* the same simulator with ``dfe_top`` random, ``reset_core`` at seeds 1 to 8 on the patched copy
* ``tests/cases/random_start/run.sh`` on the design and on the patched copy

=============================================  ==============================  ==============================
Item                                           Design at d521996               With fix.patch
=============================================  ==============================  ==============================
Verilator, seeds 1 to 30, 12 runs each         31 of 360 fail (every run but   360 of 360 pass
                                               ``reset_all`` at seeds 10 and
                                               11, 9 runs at seed 14)
Verilator, plain plusargs                      not rerun                       12 of 12 pass
four-state, ``sample_ingest`` random, seed 1   11 of 12 fail (all but          12 of 12 pass
                                               ``reset_all``)
four-state, ``sample_ingest`` random, seeds    not run beyond ``reset_core``   72 of 72 pass
1 to 6, 12 runs each                           (fails at all six)
four-state, ``dfe_top`` random,                seed 11 fails                   seeds 1 to 8 and 11 pass
``reset_core``
random start cases (9)                         9 fail                          9 pass
=============================================  ==============================  ==============================

Lines from the runs on the design::

    workload, Verilator seed 10:  BENCH FAIL: at 77545.6 ns: channel 4 slot 0 burst at 8 symbol 0 of 154:
                                  expected z (-232,16) got (688,292)
    reset_core, four-state seed 1: BENCH FAIL: at 8954.8 ns: channel 10 slot 2 burst at 8 symbol 0 of 41:
                                  expected z (12,-16) got (-708,-376)
    reset_core, four-state seed 2: BENCH FAIL: at 60574.1 ns: drain: channel 0 burst at 200 of 12 symbols
                                  delivered only 0
    bursts, four-state seed 1:    BENCH FAIL: at 11261.5 ns: symbol on channel 5 with no burst open

The record of the top's second mutant run lists seed 14 under ``reset_core`` only. Here seed 14 fails nine
runs, the same nine with and without the probe. The difference has not been traced. All 31 failures are
gone with the patch.

Known miss
----------

``tests/cases/random_start/run.sh`` runs nine fixed pairs of run and seed from a random start of one module.
It fails on every pair on the design as it is, and passes on every pair with the patch, so it stays a known
miss until the RTL takes the fix. It is not part of sign-off's bench check, whose runs other than
``reset_all`` have no random start.

Open
----

* The RTL is unchanged. The fix needs synthesis, an equivalence proof, a layout and a sign-off run.
* Other registers with an asynchronous reset behind a clock gate whose enable leaves out the reset were
  found by reading the RTL and not examined further: ``size`` and ``command_word`` in ``burst_sequencer``,
  and the registers on ``sym_clk`` and ``mem_clk`` in ``dfe_engine`` and on ``run_clk`` in
  ``engine_ctrl``. None of them made a run fail at the seeds above once the counters were fixed.
* The design description's bench list gives a random start to ``reset_all`` only, so sign-off's bench check
  does not meet this fault. Runs with ``+verilator+rand+reset+2`` at fixed seeds would let it.
* No sign-off run was made, because neither the testbench nor the RTL changed.


Correction in the RTL
---------------------

After release 1.1 the RTL took the change of ``fix.patch`` (63e7360). On that RTL, in the main build folder:

========================================================  ==========================================
Check                                                     Result
========================================================  ==========================================
``tests/cases/random_start/run.sh``, nine cases           9 of 9 pass
``signoff run ... --only lock,design,bench``              PASS, bench 17 of 17
``signoff run ... --only coverage,mutants``               PASS: lines 99.22%, branches 98.15%, mutants
                                                          29 of 30 and 17 of 20 (survivors 26, 101, 107,
                                                          109; 10 marked equivalent by sign-off's proof)
========================================================  ==========================================

The correction has not been synthesized, proved, laid out or signed off. The 360 Verilator runs at seeds 1 to
30 were not repeated on the RTL itself, only on the patched copy above. The items under Open stay open, but
for the first.

Random starts in the bench, and the other gated registers
---------------------------------------------------------

The design description now starts ``reset_fe`` and ``reset_core`` from random values at seeds 10 and 11
(ebd5c88). Both fail at those seeds on release 1.1's RTL, run from sign-off's own build of that bench::

    reset_fe, seed 10:    BENCH FAIL: at 135614.1 ns: reset_fe: rejection counter 3 reads 18, expected 0
    reset_core, seed 11:  BENCH FAIL: at 60574.1 ns: drain: channel 0 burst at 200 of 12 symbols delivered only 0

Both pass on the corrected RTL. Sign-off adds its own seed and start value after the design's plusargs at
gate level, and the last one given wins: ``reset_core`` at seed 11 fails alone on release 1.1's RTL and passes
when ``+verilator+seed+2`` or ``+verilator+rand+reset+0`` follows it.

On the RTL of ebd5c88 the following were run:

==============================================================  ===========================================
Run                                                             Result
==============================================================  ===========================================
``signoff run ... --only lock,design,bench`` (top)              PASS, bench 17 of 17, 81.85 Msym/s
``--only coverage,mutants`` (top)                               PASS: lines 99.22%, branches 98.15%, mutants
                                                                29 of 30 and 17 of 20 (survivors 26, 101,
                                                                107, 109)
``--only coverage,mutants`` (engine, with the top bench extra)  PASS: lines and branches 100%, mutants 28 of
                                                                30 and 20 of 20
Verilator, every run at seeds 1 to 30 with                      360 of 360 pass
``+verilator+rand+reset+2`` (sign-off's bench build)
four-state, one module random, ``reset_core``, ``reset_fe``     36 of 36 pass
and ``workload`` at seeds 1 to 4, for each of
``burst_sequencer``, ``dfe_engine`` and ``engine_ctrl``
==============================================================  ===========================================

The gated registers named under Open were read again in the RTL. ``size`` and ``whole`` in
``burst_sequencer`` are loaded at each turn of their channel before the sequencer uses them, and
``command_word`` is loaded in the cycle that fires the engine's command. ``sym_data`` and ``mem_rdata`` in
``dfe_engine`` are read only with ``sym_valid`` and ``mem_done``, which clear on the ungated clock, and
``run_cmd`` in ``engine_ctrl`` is loaded before a slice starts. None of them is read before it is written after
a reset, by that reading, and the four-state runs above, which start each of these modules from random values,
pass. They were left as they are. The first two items under Open are closed by the correction and by this
change of the bench.
