Buffer budget at the full nominal load
======================================

Engine 0's four channels at the nominal rate, within the arrival bound and with back-to-back bursts, drop
samples on the design. The testbench run ``budget_worst`` shows it: a channel reaches at least 110 unread
samples, against the budget of 94 in the design specification (section Buffer budget), and 17 of its samples
are dropped. This is a fault of the design. The RTL is not changed here, and the run stays out of the design
description as a known miss.

The runs below used the testbench of 21b8117 on the RTL as it stands at ebd5c88, built in Verilator by
``tests/cases/buffer_budget/run.sh``. The run and its plusargs are described in the testbench notes
(``tb/README.rst``, section Buffer budget at burst ends).

Scenario
--------

Each of channels 0 to 3 sends its ten samples of every hundred ``clk_fe`` cycles in one bunch, as in the
``budget`` run, so buffers 0 and 1 take 20 samples in 14 cycles, exactly at the arrival bound. Each channel
keeps two bursts queued on its own context, each starting at the end of the one before, with lengths of 150 to
450 symbols. The first burst on a context is seeded. After 30 us ``sym_ready`` is held low for 1 us, which the
interface specification allows at the full nominal load (section Holding sym_ready low). The testbench's own
watch of the arrival bound passed in every run, at 6 samples beyond one a cycle with bunches and 3 with even
arrivals.

A failure is a drop (STATUS[10] or a DROP_COUNT) or more than 94 unread samples on a channel. The interface
specification drops only samples beyond the arrival bound (section Samples), and the requirements ask the
block to sustain 5.12 Msym/s on every channel. Unread samples are the samples sent before a POSITION read's
request, less the position read, so each figure is a count that the channel certainly reached.

Results
-------

The default run fails on channel 1 at a burst end::

    80.81 us: channel 1: at least 110 samples unread
    BENCH FAIL: at 88225.4 ns: channel 1 slot 1 burst at 706 symbol 41 of 214: expected z (28,487) got (24,-16)
    88.73 us: drop flag set
    RESULT channel 1: longest interval over a burst end 1556 clk_core cycles, before the slice at 81.67 us
      slices (channel:symbols, +idle cycles before the next): 0:30 (+34) 1:32 (+34) 2:30 (+34) 3:31 (+34)
      0:34 (+34) 1:5 (+34) 2:35 (+34) 3:25 (+34) 0:26 (+30) 1:40
    RESULT channel 1: most unread samples at least 110 (at 80.81 us), at most 110, exact reads up to 110;
      budget 94; 17 samples dropped
    BENCH FAIL: at 89654.1 ns: samples dropped at the arrival bound with sym_ready as allowed: 0, 17, 0, 0 on
      channels 0 to 3

The first failure is the burst that the drop aborted, whose symbols after the cut are not specified. The
message of the last line was reworded at 3456802. The same scenario was run with other plusargs to separate
the causes. "Between commands" is the longest time between two commands of one channel, and "over a burst end"
the longest from the command before a burst's last slice to the command of the next burst's first slice, each
the largest over the four channels.

==========================  ================  ================  =====================  =================  =======
Run (plusargs)              Between commands  Over a burst end  Most unread (channel)  Dropped (channel)  Verdict
==========================  ================  ================  =====================  =================  =======
default                     892 cycles        1,568 cycles      110 (1)                17 (1)             fail
``+hold_ns=0``              790               1,526             102 (2)                2 (2)              fail
``+uniform``                898               1,742             99 (2)                 2 (2)              fail
``+uniform +hold_ns=0``     886               1,652             99 (2)                 4 (2)              fail
bursts of 700               1,072             1,874             110 (0)                5 (0)              fail
bursts of 2,000 for 300 us  1,072             1,874             100 (all), 120 (2)     2 (1)              fail
the same, ``+hold_ns=0``    1,072             1,964             100 (all), 110 (0)     14 (0)             fail
``+uniform +spacing=115``   560               1,026             53 (1)                 0                  pass
==========================  ================  ================  =====================  =================  =======

Bursts of 700 and 2,000 symbols are ``+min_length=N +max_length=N``, and 300 us is ``+observe_ns=300000``. In
the runs with bursts of 2,000 symbols every channel reached 100 unread samples before the first burst ended
(the first figure), and the larger figure came at that end.

Slices reached at most 41 symbols at the nominal rate, and the widest gap between slices was 34 cycles from
last to first symbol. With bursts of 2,000 symbols, 146 of 233 slices had 40 symbols. At 87% of the nominal rate
(``+spacing=115``) the same bursts peak at 53 unread samples and nothing is dropped, so the check passes where
the load allows it. The ``+spacing=115`` form without ``+uniform`` keeps the bunches and changes only the traffic
before they start. It dropped 20 samples of channel 1 at 75.77 us with 115 unread.

Cause
-----

The buffer budget counts a channel's unread samples over four slices at the pipeline gap of 12 cycles. Two
things make the real interval longer.

Steady state. At L = 4 the engine idles 28 cycles at each change of slice, so it keeps up with four channels
only with slices of about 40 symbols (2S = 0.0747 x 4 x (6S + 28) gives S = 40.4). A slice is sized from the
samples present at its command, so the channel already holds about 80 unread samples then, and none of them is
read until the running slice ends and the channel's window streams in. Unread samples therefore grow from one
command until the end of the slice before the next, 1,306 cycles in the runs with long bursts, or 97.6 samples
at the nominal rate. POSITION read 100 on all four channels before any burst ended. Nothing was dropped,
because the 8 words kept for the staging FIFO and the pointer crossings still had room.

Burst ends. When the rest of a burst is not yet present at a command, the slice is cut to leave at least
S_MIN, and the burst's last slice takes only that rest one round later. The next burst's samples cannot join
it, so they wait for the round after. In the default run channel 1's burst ended with a slice of 5 symbols,
and the next burst's first slice was commanded 1,556 cycles after the command before that slice. The growth
window reached 1,706 cycles, 127 samples at the nominal rate less the 10 that the last slice took, and 17
samples were dropped.

The interval that the design specification calls the worst, one slice of 51 symbols and three of 47, was not
produced. Such slices need 94 to 102 samples present at a command, which occurs only once the budget is
already exceeded. The 1 us hold of ``sym_ready`` does not decide the outcome, because the runs without it fail
as well. The ``budget`` run reports at most 91 because it counts only reads during which no sample arrived and
ends at 120 us, before the steady state is reached. Its reads that overlapped a bunch reached 97.

Proposed fix
------------

Two changes were tried on copies of the RTL outside the repository. Each copy ran ``budget_worst`` in the
forms that the table below gives, and the twelve runs of the design description with ``tests/run_bench.sh``.

``tests/cases/buffer_budget/lanes5.patch`` sets L = 5 (P = 5, KEEP = 28, budget 92, N_MIN = 5), which the
requirements accept. The engine then keeps up with slices of about 17 symbols, and both kinds of interval
shrink.

``tests/cases/buffer_budget/sample_fifo32.patch`` deepens the engine's sample FIFO from 8 to 32 samples, with
32 credits, so that the top streams a slice's samples out of the buffer up to 24 samples earlier. L stays 4.
Its gap between slices was read with the testbench of 5a2b3c7, which counts gaps only while bursts are
offered. The earlier count also took in the bursts' ends, where an engine waits for samples.

============================================  ===============  ===============  ===============
Item                                          Design (L = 4)   lanes5.patch     sample_fifo32
============================================  ===============  ===============  ===============
default, most unread                          110 of 94        62 of 92         90 of 94
default, dropped                              17               0                0
bursts of 2,000, most unread                  120 of 94        80 of 92         90 of 94
bursts of 2,000, dropped                      2                0                0
``+uniform``, most unread                     99 of 94         not run          94 of 94
``+hold_ns=0``, most unread                   102 of 94        not run          84 of 94
bursts of 700, most unread                    110 of 94        not run          90 of 94
bursts of 2,000, time between commands        1,072 cycles     686 cycles       936 cycles
gap between slices while bursts are offered   34 to 35 cycles  not read         30 cycles
``budget`` run, most unread (exact reads)     91               52               80
runs of the design description                12 of 12 pass    12 of 12 pass    12 of 12 pass
============================================  ===============  ===============  ===============

L = 5 leaves at least 12 samples of margin in the forms tried. By the second trial synthesis (run record Trial
synthesis of the engine) it costs about 3,400 cells and 41,700 um2 of cell area in each engine, 7% more, so the
engine outline, which was sized for L = 4 at 50% utilization, and the top's floorplan would both change, with
a new layout and sign-off of both levels. The deeper FIFO adds 24 entries of 21 bits with their clock gates to
each engine and widens each engine's credit counter at the top. It was not synthesized. It passes only at the
edge (94 of 94 with even arrivals), because the gap between slices stays at 30 cycles and the slices at about
35 symbols. L = 5 is therefore the fix proposed. A sequencer change alone cannot meet the budget at L = 4,
because slices shorter than about 40 symbols lose throughput, and serving a channel's next burst out of turn
moves the extra slice into the other channels' intervals, which already reach 100. That conclusion rests on the
arithmetic above and was not simulated.

Known miss
----------

``budget_worst`` fails on the design and is not listed in the design description, which sign-off's bench
check reads. ``signoff run signoff/dfe_top.toml -j 4 --only lock,design,bench`` at 21b8117 and at 0424f6f passed
17 of 17 bench items (throughput 81.85 Msym/s), so the existing runs are unchanged.

Open
----

* The RTL is unchanged. Either patch needs synthesis, an equivalence proof, a layout and sign-off of both
  levels, and L = 5 a new engine outline.
* The engine testbench was not run on either patch. It fixes 8 sample credits in its own source.
* ``budget_worst`` ran on engine 0 only, in Verilator only, and not on the netlists.
* POSITION is read about once a microsecond per channel, so a peak between reads is missed, and command times
  are inferred from soft symbols. A cont and a following slice of the same burst show as one run.
* The design specification's Buffer budget and the interface specification's Holding sym_ready low both rest
  on the interval of four slices, so the 82 words and the 1 us hold at the full nominal load given there are
  not met at L = 4.
