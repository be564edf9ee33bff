Surviving mutants of the top, second examination
================================================

The default draw of the top's mutants at f9971dc leaves four survivors in every mutant run of the top-level
testbench (26, 101, 107 and 109), and a fifth (10) in some runs. The RTL has not changed since, so the draw
is the same at 1572d52, where this work was done. The testbench and the RTL were not changed.

=======  ==========================================  ===========================================================
Number   Place                                       Change
=======  ==========================================  ===========================================================
10       ``engine_ctrl.sv:360`` (``u_engine0``)      ``upd_group`` without reset
26       ``burst_sequencer.sv:1226``                 ``forward_hit`` inverted where it loads
                                                     ``forward_last_channel``
101      ``burst_sequencer.sv:1311``                 ``stream_owned[15]`` stuck at 0 in ``open_ready``
107      ``burst_sequencer.sv:769``                  ``!tail_zero`` stuck at 1 in ``merge_ok``
109      ``ingress_estimator.sv:202``                ``issue_tag`` without reset
=======  ==========================================  ===========================================================

Equivalence proofs
------------------

Each mutant is written as a patch in ``tests/cases/mutants/`` (``top_N.patch``). ``tools/mutant_proof.sh``
applies the patch to a copy of the RTL outside the repository, synthesizes the copy as the flow does, and
runs two jobs of the equivalence checker: the mutant's RTL against its netlist (job ``netlist``), then the
design's RTL against the mutant's netlist (job ``design``). Each job starts from a reset of every domain,
with ``scan_en`` and ``test_mode`` held at 0, and asks that every power-up of the netlist act at the ports
as some power-up of the RTL. At the top the engines and the SRAMs are boxes compared at
their pins. Mutant 10 lies inside the engine, so it was run on ``dfe_engine`` alone, which covers every
instance. For example::

    tools/mutant_proof.sh dfe_top tests/cases/mutants/top_26.patch $(readlink -f build)/mutproof/run_26 2400

26, 101 and 109 were run with an earlier form of the script that took no level argument and wrote the same
job. Every ``netlist`` job was proved, within a minute. No ``design`` job was decided:

=======  ==========  =====================  ===============================================================
Number   Level       Job ``design``         Checker's account
=======  ==========  =====================  ===============================================================
26       top         no answer (exit 2)     budget of 2,400 s spent at 2,013 s; registers paired by name
                                            differ in some runs, but no run reached a port
101      top         no answer (exit 2)     spent at 2,046 s; the same account
107      top         no answer (exit 2)     spent at 1,816 s; the same account
109      top         no answer (exit 2)     spent at 2,030 s; the same account
10       engine      no answer (exit 2)     budget of 1,200 s spent at 1,146 s; no run found in which
                                            the designs part
=======  ==========  =====================  ===============================================================

The checker's own lines are kept in ``tools/mutant_proof_verdicts.txt``. The jobs ran side by side, three or
four at a time with 4 threads each, on a machine that other work also loaded. The checker's search first pairs
the registers of the two designs and then looks for a relation between them that holds after every step. In each of
these mutants the mutated register, or the logic behind it, does take other values than its partner (in 26,
``forward_last_channel`` holds another channel after a channel change), and the written reasons rest on
invariants that span several units (the estimator clears its sample count when it changes channel, a kill clears
``cont_ok``). The checker did not find such a relation. The same job with the design's own netlist as candidate
(run outside the script, with ``test_mode`` free) was proved in 24 s, so the setup of clocks, resets and boxes
is not what stops it.

The ``design`` jobs of 107 and 109 at the top and of 10 on the engine were run again with a budget of
4,800 s, at the same time:

=======  ==========  =====================  ===============================================================
Number   Level       Job ``design``         Checker's account
=======  ==========  =====================  ===============================================================
107      top         no answer (exit 2)     spent at 3,798 s; no run found in which the designs part
109      top         no answer (exit 2)     spent at 3,867 s; registers paired by name differ in some
                                            runs, but no run reached a port
10       engine      no answer (exit 2)     spent at 4,509 s; no run found in which the designs part
=======  ==========  =====================  ===============================================================

A second form of the job, which compares the designs only after the reset and lets each register that no reset
sets start alike in both, was tried on 10, 26 and 109 with a budget of 1,500 s, and gave no answer either.

Two known differences were run through the same script as checks of the job. ``top_id_bit.patch`` inverts
bit 0 of the ID register, which the testbench reads after every reset. The ``design`` job found it in about
12 minutes and failed (exit 1, the difference shown at ``reg_rdata[0]``), and the script ended in
``MUTANT PROOF FAIL``. ``top_109_held.patch`` keeps ``issue_tag`` through the reset, which the seed read step
of ``reset_core`` catches (``seeded burst after rst_core_n at cycle 30 of a seed read did not complete``, in
Verilator on a copy of the RTL with the patch). For it the ``design`` job gave no answer after 883 s of a
budget of 900 s, as for the survivors. The checker's bounded search therefore does not reach a difference
that needs the estimator's initialisation and a reset in mid-traffic, so its account that no run reached a
port says little about 26, 101, 107 and 109.

The open tools were tried on one mutant, without success. A miter of ``burst_sequencer`` against its mutant
107, with a model of the clock gate as a latch and a gate and with every register starting at 0, was handed
to ABC: ``pdr`` reached frame 23 in 2,047 s and was stopped there, and ``dsec`` of the two designs did not
finish in 1,800 s. ``dsec`` of the unchanged module against itself took 6.6 s. These scripts were not kept.

None of the survivors is therefore proved. They stay survivors, with the reasoning of the testbench guide
(section Mutants of the top that survive), which is not a proof.

Survivor 10
-----------

Mutant 10 survived ``--only mutants`` at f9971dc (``buffer_read_reset_1``) and was reported as proved
equivalent by sign-off, not as caught, in the whole run of ``dfe_top_fix_1``, whose figure of 29 of 30
counts it. The two runs ran the same simulator command lines with the same seeds: every run from all ones
and ``reset_all`` from random values drawn from seed 1. Mutant 10 passed every run in both. The verdicts
differ in sign-off's own proof, which has a CPU limit of 39 s. In the whole run it ended at frame 7 after
18.9 s with the property proved. In the ``--only`` run it was still at frame 19 after 16.6 s of its own
search when the limit stopped it, and the mutant counted as a survivor. The reason why the two searches took
different courses was not traced.

Detection does not depend on start values, because no run can detect the mutant. ``upd_group`` takes
``lane_group`` at every ``clk_core`` edge, and the engine's reset holds ``lane_group`` at its reset value
and ``upd_active`` low, so from the first edge of any reset on the mutant and the design hold the same value,
and while they differ nothing reads it. The minimum reset length of the interface specification gives that
edge, and the engine releases its reset through its own two-stage synchronizer. A copy of the RTL with
``upd_group`` of every engine without reset ran the top-level testbench in Verilator from random start
values (``+verilator+rand+reset+2``): ``reset_all`` passed at seeds 1 to 12, every other run at seed 3, and
``reset_core`` at seeds 1 to 9 and 12. At seeds 10 and 11 ``reset_core`` failed, and so does the design
without the mutant (below). No testbench change was made for mutant 10.

Random start values
-------------------

The design itself fails runs of the top-level testbench from some random start values, which the testbench
applies only in ``reset_all``. In Verilator with ``+verilator+rand+reset+2``, on the design as it is:

=========  ================================================================================================
Seed       Outcome
=========  ================================================================================================
10         every run but ``reset_all`` fails, for example ``workload`` (``channel 4 slot 0 burst at 8
           symbol 0 of 154: expected z (-232,16) got (688,292)``) and ``stall`` (no symbol at all)
11         every run but ``reset_all`` fails, for example ``registers`` (``drain: channel 2 burst at 8 of
           30 symbols delivered only 0``)
14         ``reset_core`` fails (three channels deliver no symbol of their last burst)
1 to 30    ``reset_core`` passes at every other seed, and every run passes at seed 21
=========  ================================================================================================

That option also draws the testbench's own variables. In the four-state simulator, where only the design
starts from random values (``tools/sim_4state.sh LIST dfe_tb SEED MODULE``), ``reset_core`` fails at seed 11
with ``dfe_top`` random (two bursts deliver nothing) and passes at seed 10. With only ``sample_ingest``
random it fails at seeds 1 to 6, and ``bursts``, ``workload`` and ``reset_fe`` fail at seed 1. With only the
SRAM models, ``sync_bit`` or the clock gate cells random, ``reset_core`` passes. The cause was not traced. It
may lie in ``sample_ingest`` or in how the testbench starts the runs other than ``reset_all`` (which waits
for the estimator's initialisation before any traffic), and it is an open fault until it is. Sign-off's bench
check gives the other runs no start option and its mutant check starts them from all ones. Its gate-level
check runs every run from random values at seeds 1 to 3 and from all ones, and every run passes on the RTL
at these seeds too, so none of its checks meets the fault.

Before and after
----------------

=================================  ==============================  ==============================
Item                               Before                          After
=================================  ==============================  ==============================
survivors, ``--only`` at f9971dc   10, 26, 101, 107, 109           unchanged, no test added
survivors, whole run at d3927e3    26, 101, 107, 109 (10 proved    unchanged
                                   by sign-off's own proof)
proved equivalent by this work     none                            none
=================================  ==============================  ==============================

Not run
-------

No sign-off run was made, since neither the testbench nor the RTL changed. The ``design`` jobs of 26 and 101
were run once, with a budget of 2,400 s, and those of 107, 109 and 10 twice, the second time with 4,800 s. The
open-tool attempt on 107 was run once.
