Buffer budget on all sixteen channels
=====================================

``budget_worst`` loads engine 0's four channels only. The new testbench run ``budget_sixteen`` puts the same
load on all sixteen channels at once, each channel sending the nominal bunches of ``budget`` with the four
engines' bunches in turn on the two lanes, back-to-back bursts on its own context, and ``sym_ready`` held low
for 1 us after 30 us (testbench guide, section Buffer budget on all sixteen channels). Each run reads the
positions of one engine's four channels at most 950 ns apart and the drop counters of all sixteen channels, and
a probe bound into ``symbol_merge`` gives the merge FIFOs' fullest, for which the interface specification has
no register. Four runs, one for each observed engine, make one form.

All eight forms of ``budget_worst`` passed in Verilator and in the four-state simulator at ff793b1, 64 runs
with no drop on any channel. The two simulators gave the same figures in every run. A channel reached at most
80 unread samples of the 94 of the buffer budget, and each of the four merge FIFOs held 8 of its 8 symbols
while ``sym_ready`` was low. The RTL is not changed.

Figures
-------

Drops are the sum of the sixteen DROP_COUNT registers over the four runs of a form. Every single register read
0. Merge is the fullest of each engine's FIFO, the same in all four runs. Most unread is the certain count of
each observed channel, channels 0 to 3 from the run that observed engine 0 and so on. Times are the wall time
of each of the four runs, in seconds, without the Verilator build (about 55 s).

=============================  =====  =======  ==================================================  ====  ============  ============
Form (plusargs)                Drops  Merge    Most unread, channels 0 to 15                       Most  Verilator     Four-state
=============================  =====  =======  ==================================================  ====  ============  ============
default                        0      8 8 8 8  57 62 60 63, 56 64 54 62, 54 60 62 56, 60 56 62 53  64    13.3 to 15.4  8.6 to 9.3
``+hold_ns=0``                 0      1 1 1 1  56 50 54 62, 54 58 52 62, 50 50 47 60, 50 54 62 50  62    12.7 to 14.5  9.1 to 9.5
``+uniform``                   0      8 8 8 8  68 61 63 58, 57 58 52 71, 57 51 56 65, 61 54 64 63  71    11.2 to 17.4  9.4 to 9.9
``+uniform +hold_ns=0``        0      1 1 1 1  60 61 55 58, 51 48 45 59, 55 47 53 65, 58 48 64 48  65    11.3 to 12.0  8.4 to 10.3
bursts of 700                  0      8 8 8 8  80 58 60 62, 70 58 58 62, 58 73 60 60, 56 58 70 58  80    13.1 to 13.3  9.8 to 10.2
bursts of 2,000 for 300 us     0      8 8 8 8  57 58 60 80, 57 58 58 80, 80 58 60 60, 56 70 62 60  80    34.1 to 34.6  20.5 to 24.0
the same, ``+hold_ns=0``       0      1 1 1 1  58 58 80 62, 58 60 74 62, 58 58 70 60, 57 58 62 60  80    33.7 to 35.0  20.8 to 23.5
``+uniform +spacing=115``      0      8 8 8 8  34 33 40 50, 33 38 34 50, 33 35 40 57, 37 46 63 35  63    12.0 to 12.4  9.7 to 10.8
=============================  =====  =======  ==================================================  ====  ============  ============

Bursts of 700 and 2,000 symbols are ``+min_length=N +max_length=N``, and 300 us is ``+observe_ns=300000``. With
bursts of one length the sixteen channels start their bursts together, and every count of 70 or more came
within about 1 us of 167 us (bursts of 700) or of 421 us (bursts of 2,000), long after the hold. The upper
bound from the samples sent at the acknowledge was at most 80 in every form. Without a hold the merge FIFOs held
at most one symbol. In the default form they filled between 50.68 and 50.83 us, 0.3 to 0.5 us into the hold::

    50.37 us: sym_ready low for 1.00 us
    PROBE merge FIFO 0: 8 of 8 entries at 50.68 us
    PROBE merge FIFO 1: 8 of 8 entries at 50.70 us
    PROBE merge FIFO 3: 8 of 8 entries at 50.80 us
    PROBE merge FIFO 2: 8 of 8 entries at 50.83 us
    51.37 us: sym_ready high again

Observing another engine does not change the design's traffic: each engine's slice count, mean slice and
widest gap were the same in the four runs of a form. The widest gap between an engine's slices at the port,
away from the hold, was 21 to 23 cycles from last to first symbol, except in the ``+uniform +spacing=115``
form, where it was 35 to 46 cycles. That form is below the nominal rate, and ``budget_worst`` shows a gap of 47
cycles there, a seeded first slice queued late (run record Idle gap at a change of slice). The arrival check
of the testbench saw at most 6 samples beyond one a cycle on a buffer in the bunched forms and 3 in the even
ones. Every observed channel had 296 or more position reads in a run, all at most 950 ns apart.

A bad input
-----------

``tests/cases/buffer_budget/region80.patch`` cuts every channel's region to 80 words in ``sample_ingest``. On a
copy of ff793b1 with the patch, the default form with engine 0 observed failed in both simulators with the
same figures. The Verilator run printed::

    BENCH FAIL: at 59178.8 ns: channel 1 slot 1 burst at 207 symbol 159 of 393: expected z (198,356) got (-97,-368)
    RESULT drops of channels 0 to 15: 0 3 6 0  0 3 6 1  0 0 4 3  0 0 4 11
    BENCH FAIL: 182 errors
    sixteen channels: two-state engine 0: drops 0 3 6 0 0 3 6 1 0 0 4 3 0 0 4 11; merge 8 8 8 8; unread 52 56 60 62 ; 2.6 s; FAIL (exit 0)

Nine channels on all four engines dropped samples, and their aborted bursts gave symbols that differ from the
model.

Commands
--------

At ff793b1, with 3 Verilator build threads and the four-state simulator's wrapper copied outside the
repository with 3 threads instead of 4::

    THREADS=3 tests/cases/buffer_budget/sixteen.sh two FORM
    SIM_4STATE=COPY tests/cases/buffer_budget/sixteen.sh four FORM
    THREADS=3 tests/cases/buffer_budget/run.sh budget_worst

FORM is empty for the default form and the plusargs of the table otherwise. ``budget_worst`` in its default
form gave the same figures after the change to the testbench as before it (at most 66 unread, channel 3, no
drop), so the shared burst source, which now names each channel's own engine and context, leaves that run as
it was.

The sign-off bench, whose runs share the changed testbench file, still passes:
``signoff run signoff/dfe_top.toml -j 3 --only lock,design,bench --out build/signoff_load16_bench`` at 5830d90
gave 17 of 17 bench items in 52 s and a throughput of 81.92 Msym/s.

Not run
-------

* Seeds other than 1, and starts from random values. The four-state runs start from unknown values.
* Holds longer than 1 us with all sixteen channels loaded. The interface specification's 3 us at the load of
  the sustained workload was not measured again.
* The other seven forms of ``budget_worst`` on the RTL with ``region80.patch``, and the patch with other
  engines observed.
* Coverage, mutants and the four-state runs of the design description. ``budget_sixteen`` is not in the
  design description, so sign-off's bench does not run it.
