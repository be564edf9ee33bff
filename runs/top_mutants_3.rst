Surviving mutants of the top, third examination
===============================================

Sign-off's mutant check of the top at 4b72e7f leaves three survivors of the top-level testbench: 26 of the
default draw and 102 and 108 of the control draw (29 of 30 and 18 of 20, against bars of 26 and 14). They are
the sequencer mutants 26, 101 and 107 of the earlier draw (run record Surviving mutants of the top, second
examination), with the same change at the same line. The RTL changes since then renumbered the control draw.

=======  ================================  ===================================================================
Number   Place                             Change
=======  ================================  ===================================================================
26       ``burst_sequencer.sv:1226``       ``forward_hit`` inverted where it loads ``forward_last_channel``
102      ``burst_sequencer.sv:1311``       ``stream_owned[15]`` stuck at 0 in ``open_ready``
108      ``burst_sequencer.sv:769``        ``!tail_zero`` stuck at 1 in ``merge_ok``
=======  ================================  ===================================================================

Each was read again against the RTL. By that reading, which is not a proof, none of them changes anything
at the ports, so no test can catch them and none was added. The testbench, its runs and the RTL are unchanged.
The equivalence checker was asked again, on smaller designs than before, and gave no answer. The three stay
survivors.

Mutant 26
---------

``forward_last_channel`` holds the channel of the last idle sample forwarded to the estimator, and the
sequencer flags a gap on a forwarded sample unless that channel is the estimator's channel and no other word
of the channel was read since. In the mutant the register loads the estimator's channel in every cycle without
a forwarded sample and holds in the cycles with one. Both hold the same channel until the estimator changes
channel. From then until the first sample forwarded on the new channel, the design keeps the old channel and
the mutant has the new one, so only that first sample's gap flag can differ, and the two registers agree again
after it. The estimator changes channel only through its settle state, which clears its sample count and keeps
``idle_take`` low for at least five cycles. The first sample on the new channel is therefore taken at count 0,
where a gap and a plain sample both set the count to 1, and the 24th sample of a run, the only place where the
flag decides a collection, is never the first.

Mutant 102
----------

A burst of channel 15 could open while a stream of the channel still holds its read pointer. A burst opens
only when the channel's position equals its start, from a check of the position registered one cycle earlier.
While the channel's stream runs, the position advances only with the stream's new words, because idle reads of
the channel wait for the stream to end. The overlap rule keeps the next burst's start at or beyond the end of
the streamed burst, which the position reaches with the stream's last word, at the edge where the last tag
leaves and the stream's hold ends. A marker in the stream stops the position short of that end and kills the
stream.

Mutant 108
----------

A cont could merge into a zeroed stream entry of its own channel. Only a kill (a marker in the channel's
stream) or a flush zeroes entries. A flush clears the permission to cont (``cont_ok``) at the same edge, and a
kill clears it for the killed channel unless a slice of another channel fires in that cycle, which then takes
the permission itself. A killed channel is not a candidate in the cycle of its kill. A kill also ends the
channel's open burst, and the next burst's first slice is never a cont. A new slice's entry is always the
tail, so the channel's next cont extends a live entry.

Equivalence proofs
------------------

``tools/mutant_proof.sh`` gained two options for a smaller design (``UNIT`` and ``BOXES``), and
a job file in ``tools/`` holds the job of the sequencer on its own ports. A proof of a
unit on its own ports, or of the top with units kept as boxes, holds for every value of the unit's inputs or
of the boxes' outputs, so it implies the proof at the top's ports. Mutant 26 needs the estimator beside the
sequencer, because its reasoning rests on the estimator's settle state. The commands were::

    THREADS=2 BOXES="sample_ingest burst_buffer symbol_merge reg_bank dfe_engine" \
        tools/mutant_proof.sh dfe_top tests/cases/mutants/top_26.patch $(readlink -f build)/mutproof/run_26_boxed 1800
    THREADS=2 UNIT=burst_sequencer \
        tools/mutant_proof.sh dfe_top tests/cases/mutants/top_101.patch $(readlink -f build)/mutproof/run_102_unit 1800
    THREADS=2 UNIT=burst_sequencer \
        tools/mutant_proof.sh dfe_top tests/cases/mutants/top_107.patch $(readlink -f build)/mutproof/run_108_unit 1500

The boxed top of 26 synthesized to 25,475 cells with 16 boxes, the sequencer alone to about 17,800. Every
``netlist`` job (the mutant's RTL against its netlist) was proved within a minute. No ``design`` job was
decided:

=======  ============================  ======================  ==============================================
Number   Design                        Job ``design``          Checker's account
=======  ============================  ======================  ==============================================
26       top, 16 boxes                 no answer (exit 2)      budget spent at 1,356 s; 4 points differ with
                                                               registers paired, all at
                                                               ``forward_last_channel``; runs made paired
                                                               registers differ, but no port showed it
102      sequencer alone               no answer (exit 2)      spent at 1,703 s; 29 points differ with
                                                               registers paired; no run found in which the
                                                               designs part
108      sequencer alone               no answer (exit 2)      spent at 1,420 s; 96 points differ with
                                                               registers paired; no run found in which the
                                                               designs part
=======  ============================  ======================  ==============================================

An earlier form of the 108 job, run by hand on the sequencer with 4 threads and a budget of 1,200 s, also
ended with no answer at 1,136 s (101 points differ with registers paired, no run found in which the designs
part). After the sign-off run the 108 job was run once more by hand, with 4 threads, a budget of 1,500 s and
the registers that no reset sets left free to start as the checker chooses after the reset, as its account
suggested. A pass there would have said less than a proof from reset, and it gave no answer either (spent at
1,411 s, 102 points differ with registers paired). The jobs of 26 and 102 ran side by side with 2 threads each. The checker's lines are kept in
``tools/mutant_proof_verdicts.txt``. In each job the checker located the mutated logic, but it found no
relation between the registers that holds after every step, which these mutants need: the mutated register
of 26 does hold other values than the design's, and 102 and 108 need an invariant of the sequencer's queues
and streams.

Survivor probe
--------------

To see how near the testbench comes to each change, ``tests/cases/mutants/top_survivors.sh`` runs the twelve
runs of the design description with a probe bound into ``dfe_top`` (Mutant patches, section Survivor probe).
On the design every run passed, and no run reached a cycle in which a mutant's change would reach a register:

=======  ==========================================================================================
Number   Counts over the twelve runs
=======  ==========================================================================================
26       the mutant's ``forward_last_channel`` differs in 8,778 cycles, all in ``registers``; no
         sample taken by the estimator had another gap flag
102      655 bursts open, 68 within 8 cycles of the end of their channel's stream, the closest one
         cycle after it; none could open while its channel's stream ran
108      1,065 conts and 18 kills; no cont met a zeroed tail entry of its channel
=======  ==========================================================================================

The probe was seen to fail on three patches, each of which breaks one step of the reasoning above::

    top_probe_gap.patch, registers:   PROBE 26: gap flag differs at count 23 at 96678.9 ns
    top_probe_owned.patch, alternate: PROBE 102: channel 8 could open while its stream runs at 5917.9 ns
    top_probe_tail.patch, long:       PROBE 108: cont on a zeroed tail at 3961.6 ns

The testbench itself passed with the first two patches and failed with the third. A fourth patch, which
switched the overlap rule off, made ``bursts`` fail by its watchdog, but no burst then
opened while its channel's stream ran, and it was not kept.

Sign-off
--------

``signoff run signoff/dfe_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff_mutants_top``
on the RTL and testbench of 4b72e7f, which this work leaves unchanged. It ran without ``-D engine_timing``,
because the mutant check needs only the sources and reads no timing model, and the same command without
``lock`` gave the same figures before any file was changed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 585 s
            note: survivor 26 (all): rtl/top/burst_sequencer.sv:1226: u_burst_sequencer.forward_hit inverted as
            the condition of 'if (forward_hit) begin', in the logic of u_burst_sequencer.forward_last_channel
            note: survivor 102 (control): rtl/top/burst_sequencer.sv:1311: u_burst_sequencer.stream_owned[15]
            stuck at 0 in '!stream_owned[c]', in the logic of u_burst_sequencer.open_ready
            note: survivor 108 (control): rtl/top/burst_sequencer.sv:769: '!tail_zero' stuck at 1 in
            'chosen_cont && tail_valid && !tail_zero', in the logic of u_burst_sequencer.merge_ok
    figures: bench_throughput_msym_s=81.92
    SIGNOFF PARTIAL dfe_top (not signed off): 4 passed; not run: coverage, gatesim, ...

The mutant items read ``29 of 30 caught (0 others proved equivalent)`` and ``18 of 20 caught (0 others proved
equivalent)``, so sign-off's own proof, of about a minute, did not decide them either.

=====================================  ==============================  ==============================
Item                                   Before                          After
=====================================  ==============================  ==============================
survivors                              26, 102, 108                    26, 102, 108
mutants, all and control               29 of 30, 18 of 20              29 of 30, 18 of 20
bench items                            17 of 17                        17 of 17
simulation time of the twelve runs     18.9 s                          19.1 s
workload throughput                    81.92 Msym/s                    81.92 Msym/s
proved equivalent by this work         none                            none
=====================================  ==============================  ==============================

Before is ``--only design,bench,mutants`` at 4b72e7f with an empty build folder, after is the run above. The
simulation times are sign-off's ``rtl_simulation_s``, and the difference is the machine's load.

Not done
--------

No test was added, so the testbench's run list, its time and the workload's throughput figure are those of
4b72e7f. No proof ended: the jobs ran once each, with budgets of 1,500 to 1,800 s, the whole top was not tried again,
and only 108 was tried in a second form of the job. The open tools' model checkers were not
tried on these mutants in this examination. The probe was run in Verilator only.
