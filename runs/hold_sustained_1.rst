Repeated holds at the sustained workload
========================================

The testbench run ``hold_sustained`` holds ``sym_ready`` low for 3 us every 33 us over 700 us at the sustained
workload, the limit of the interface specification, section Holding sym_ready low. On the design at a1b2fb1
every one of its eight forms (two arrival patterns, seeds 1 to 4) dropped samples, first in holds 1 to 7. The
owed turn of c65f90b delays the first loss and keeps holds of 2.5 us free of loss, but the 3 us limit is still
not met. Every form still drops samples, first in holds 3 to 17.

Cause
-----

A burst whose rest is not all present when its slice is queued ends with a short last slice, often of exactly
S_MIN symbols because of the cut rule. The channel's next burst cannot open until the reading has passed that
slice's samples, which happens while the slice runs, so the next burst's first slice missed the channel's turn
and waited for the rest of the round. The channel's samples then waited about two rounds. After a hold the
slices grow to 25 to 45 symbols and a round takes 5 to 7 us, so that wait alone is worth 30 to 40 words. In the
bunch form with seed 1, channel 1 had 70 unread words when its last slice of 7 symbols was queued at 47.5 us,
and 96 when the next burst's first slice followed at 51.4 us::

    CMD 47.499 us e0 ch 1 n 7 first 0 last 1 cont 0 seed 0 unread 53 70 30 31
    CMD 48.930 us e0 ch 2 n 20 first 0 last 0 cont 0 seed 0 unread 30 66 40 41
    CMD 49.338 us e0 ch 3 n 23 first 0 last 0 cont 0 seed 0 unread 31 76 32 51
    CMD 50.331 us e0 ch 0 n 20 first 0 last 0 cont 0 seed 0 unread 41 86 20 43
    CMD 51.441 us e0 ch 1 n 37 first 1 last 0 cont 0 seed 1 unread 33 96 30 25

These lines come from a probe of the slice commands and of each channel's write pointer against its read
point inside the sequencer, added to a copy of the testbench in the build folder. The probe is not part of the
repository.

Fix
---

A last slice of fewer than 4 S_MIN symbols (16 at L = 4, a cont not counted) now marks its channel as owed. An
owed channel that is ready is served before the engine's other channels, and its slice does not move the
round-robin order on (design specification, section Slices). The owed channels of the engine of the next issue
turn are registered a cycle ahead, so the issuer's path through ``pick_after`` is as before.

Thresholds of 7, 11, 15, 23 and 63 symbols were tried on copies of the RTL. 7 and 15 did about equally well,
and 23 and 63 did worse because the owed slices then delay the other channels more than they save. A version
that served channels in order of their uncommitted samples did no better, and one that let a slice take the
rest of its burst up to 8 symbols before the samples were present gave wrong soft symbols, so neither was kept.

On copies of c65f90b, a cap on the planned slice below S_MAX let some forms pass with 3 us holds. A cap of 28
symbols passed 4 of the 8 forms, 32 passed 2, and 24 and 40 passed none. A cap of 32 with owed slices cut to 16
symbols passed 3. None of these passed all eight, the results do not fall steadily with the cap, and a cap
below S_MAX changes the throughput budget of the design specification, so none was kept or run through the
other benches.

Results
-------

``hold_sustained`` (Verilator, 3 build threads) in both patterns with seeds 1 to 4, at the hold lengths given
with ``+hold_ns``. The design before is a1b2fb1 with the testbench of a89c708, and after is c65f90b. Most
unread is the testbench's own figure from POSITION, followed by the probe's exact peak over all channels.

======  =====================  ===========================  =====================  ===========================
Hold    Forms passing, before  Most unread, before          Forms passing, after   Most unread, after
======  =====================  ===========================  =====================  ===========================
none    8 of 8 (300 us)        52 to 62, probe 56 to 65     8 of 8 (300 us)        52 to 62, probe 49 to 60
2 us    8 of 8                 80 to 91, probe 88 to 106    8 of 8                 71 to 84, probe 82 to 94
2.5 us  2 of 8                 92 to 112, probe 103 to 111  8 of 8                 83 to 102, probe 90 to 112
3 us    0 of 8, holds 1 to 7   93 to 108, probe 103 to 125  0 of 8, holds 3 to 17  93 to 110, probe 102 to 111
======  =====================  ===========================  =====================  ===========================

The first drop at 3 us after the fix, by form: spread seeds 1 to 4 in holds 4, 17, 3 and 12, bunch seeds 1 to
4 in holds 3, 3, 3 and 10. In five forms the run ended on a soft symbol that differed from the model before the
register port read the drop flag. In the three of them that were run again with the probe, a drop marker on the
channel came first, for example::

    PROBE drop marker 120.608 us channels 0000000000010000
    PROBE drop report 120.732 us channel 4 count 3

The remaining losses come from the other side of the same trade. An owed slice puts one more slice into the
wait of the engine's other channels, and after a hold every channel is near its peak. In the bunch form with
seed 1 after the fix, channel 7's command was queued at the start of hold 3, and the owed first slices of
channels 4 and 5 (17 and 35 symbols) came before its next one at 115.6 us, with 90 unread words. A burst still
opens only after its last slice's samples have been read, and removing that wait would change the position
comparisons of the burst table, which this change leaves alone.

Other runs
----------

The twelve runs of the design description passed with ``tests/run_bench.sh`` (built with 3 threads instead of
8, 41 s to build, 38.3 s to run). Workload 4.0 s, bursts 1.7 s, long 6.2 s, stall 3.1 s, registers 4.6 s,
alternate 0.7 s, slices 1.1 s, budget 3.4 s, reset_fe 3.1 s, reset_core 7.7 s, reset_reg 1.3 s, reset_all
1.6 s. ``budget`` still gives slices of 4 to 25 symbols (mean 18.4) and at most 52 unread samples.

``budget_worst`` and ``budget_sixteen`` passed in all eight forms of the run record Engine gap fix in the RTL, in
6 to 28 s each.

==================================================  ====================  ====================
Form (plusargs)                                     ``budget_worst``      ``budget_sixteen``
==================================================  ====================  ====================
default                                             61                    58
``+hold_ns=0``                                      61                    52
``+uniform``                                        58                    61
``+uniform +hold_ns=0``                             58                    49
``+min_length=700 +max_length=700``                 61                    66
bursts of 2,000 for 300 us                          61                    70
the same, ``+hold_ns=0``                            61                    60
``+uniform +spacing=115``                           51                    42
==================================================  ====================  ====================

The figures are the most unread samples of a channel that the run certainly reached. Before the change
``budget_worst`` reached 71. In its default form a channel's commands now came 750 to 1,083 cycles apart over
a burst end (960 to 1,026 before), and the longest of them is channel 2's.

Synthesis
---------

``make synth LEVEL=dfe_top THREADS=3`` could not run in this build folder, because the top reads the engine's
abstract and timing views, which exist only after the engine's layout. The sequencer was synthesized alone
instead, with the project's synthesis script, the same cell restrictions and a constraint file of only
``clk_core`` at 7.30 ns with its setup uncertainty, all ports at 0 ns:

=====================================  ===========  ===========
Figure                                 a1b2fb1      c65f90b
=====================================  ===========  ===========
cells                                  18,091       18,350
registers                              4,305        4,326
estimated slack with layout            0.07 ns      0.08 ns
worst path of the synthesis report     -0.342 ns    -0.253 ns
=====================================  ===========  ===========

The report's worst paths run from ``issue_turn`` to the issuer's registers in both, without the port budgets or
the layout's buffers. A first version that chose between two ``pick_after`` results in the issuer left 0.002 ns
of estimated slack with 18,663 cells and was replaced by the registered mask.

Not checked
-----------

* The 3 us limit of the interface specification is not met. ``hold_sustained`` fails in every form.
* No committed run tells this design from the one before. ``hold_sustained`` with ``+hold_ns=2500`` does (2 of
  8 forms pass before, 8 of 8 after), but it is not in the testbench's list of forms.
* The four-state simulator, sign-off's bench, coverage and mutants, and equivalence were not run on this
  change.
* The buffer budget of the design specification does not include the owed slices, and the 36-cycle gap bound
  was not measured again beyond the runs above.
* The changes of the descriptor intake and the position comparisons on another branch were not merged, so
  these figures are of the sequencer without them.
