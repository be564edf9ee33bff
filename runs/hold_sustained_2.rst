Burst opening at a burst end under repeated holds
=================================================

The design at 567f9e7 still loses samples in every form of ``hold_sustained`` with 3 us holds, the limit of
the interface specification, section Holding sym_ready low (run record Repeated holds at the sustained
workload). Three changes of the sequencer were tried on copies of the RTL: opening a channel's next burst as
soon as the last slice of the burst before it is commanded, a shorter slice limit while another channel of the
engine is backed up, and serving a backed-up channel first. None of them passed more than three of the eight
forms, and none was kept, so the RTL is unchanged.

Cause
-----

A probe bound into the sequencer in a copy of the testbench (not part of the repository) printed every command
with the unread words of the engine's four channels, the write pointer against the read point. With
``+hold_ns=0`` over 300 us (both arrival patterns, seeds 1 and 2) no channel reached 60 unread words, and the
bunch forms reached 56 in 0.1% of the cycles. The testbench's own figure from POSITION was 52 to 62 in the
same runs. A 3 us hold brings 31 more samples to every channel, so a channel at 55 words has 86 of its 94 when
the hold ends and loses samples unless its reading starts within about 0.8 us.

After the hold the engine first ends the slice that the hold stopped and then runs the slice that was already
queued. Both were sized before the hold. The slices queued after it take the backlog of their channels, a
median of 27 symbols and up to 45 within 6 us of a hold's end, so a channel's next slice started a median of
2.6 us after the hold ended, and 5.1 us or later for one channel in ten (the same probe, 3 us holds, all eight
forms). In the spread form with seed 3, channel 6 was commanded at 105.7 us with 37 unread words, 1.2 us
before hold 3, and next at 114.4 us with 90. That was the last slice of its burst, 7 symbols, and the next
burst's first slice followed at 116.6 us as an owed turn, after channel 7's slice::

    CMD 105.724 us e1 ch 6 n 18 first 0 last 0 cont 0 owed 0 unread 48 32 37 28
    CMD 106.833 us e1 ch 4 n 18 first 1 last 0 cont 0 owed 1 unread 59 16 31 40
    CMD 110.542 us e1 ch 7 n 38 first 0 last 0 cont 0 owed 0 unread 57 54 51 78
    CMD 111.418 us e1 ch 4 n 24 first 0 last 0 cont 0 owed 0 unread 48 63 60 69
    CMD 113.199 us e1 ch 5 n 40 first 0 last 0 cont 0 owed 0 unread 48 81 78 29
    CMD 114.367 us e1 ch 6 n 7 first 0 last 1 cont 0 owed 0 unread 30 75 90 41
    CMD 116.236 us e1 ch 7 n 30 first 0 last 0 cont 0 owed 0 unread 49 32 89 60
    CMD 116.644 us e1 ch 6 n 35 first 1 last 0 cont 0 owed 1 unread 53 36 93 46

Channel 6 dropped 6 samples, and the probe's count reached 103. Whichever channel a rule serves earlier after
a hold, another channel of the engine waits longer, and short slices, which would shorten the waits, lower the
engine's rate while all four channels have a backlog.

Changes tried
-------------

Opened burst
   When a channel's last slice is commanded and its next burst starts less than 24 samples after the end of
   the burst before it, the next burst opens on the channel's next turn, at the word after the last slice's
   window plus the gap. The read point then jumps over the gap when the new burst's first word returns. A
   first version opened the burst before its start sample had arrived, and its first slice of 48 symbols
   read words that were not yet written (bunch form with seed 3, wrong soft symbols at 23.4 us without any
   hold). The burst then opened only once the words up to its start were present. A version for bursts that
   start exactly at the end of the one before, with no gap to jump, was also run.
Slice limit
   A slice is limited to 24 to 36 symbols instead of S_MAX = 48 while another channel of its engine has 56 to
   68 or more unread words, and the tail rule takes the rest of a burst only within that limit.
Urgent first
   A channel with 64 to 72 or more unread words is served ahead of the round-robin order, from a mask set up
   a cycle ahead in the same way as the owed turn.

The opened burst removes the wait of a round after a short last slice, but it puts the channel's next slice
straight behind the short one, so after a hold the engine's other channels wait one slice longer. It also
keeps KEEP words of the channel held across the burst end, where the design releases them while the gap is
read.

Results
-------

``hold_sustained`` (Verilator, 2 to 4 build threads) in both arrival patterns with seeds 1 to 4, 3 us holds
every 33 us over 700 us. Slice limit gives the limit and the unread words of another channel of the engine
that apply it, and urgent first the unread words from which a channel is served first. Each entry gives the
hold in which the first loss came for seeds 1 to 4, or P for a form that passed all 21 holds. Most unread is
the testbench's own figure from POSITION. The design's row is that of the run record Repeated holds at the
sustained workload.

===============  ===========  ============  =============  =============  ======  ===========
Opened burst     Slice limit  Urgent first  Spread         Bunch          Passed  Most unread
===============  ===========  ============  =============  =============  ======  ===========
no (design)      no           no            4 17 3 12      3 3 3 10       0 of 8  93 to 110
no gap           no           no            13 5 3 14      13 5 3 14      0 of 8  95 to 107
gaps up to 23    no           no            3 3 2 7        3 3 3 11       0 of 8  86 to 106
no               24 at 60     no            6 15 P 14      5 5 3 6        1 of 8  91 to 111
no               24 at 60     72            6 7 P 14       10 5 3 6       1 of 8  88 to 104
no               24 at 56     64            6 15 8 14      6 5 3 14       0 of 8  93 to 112
no               32 at 64     64            16 3 3 P       19 5 P P       3 of 8  93 to 107
no               36 at 64     64            4 3 3 11       13 P 13 5      1 of 8  97 to 110
no               32 at 68     68            P 5 3 13       P 5 P 5        3 of 8  93 to 102
no               no           72            16 5 3 11      3 3 3 12       0 of 8  91 to 114
gaps up to 23    24 at 60     no            3 5 7 15       5 5 7 5        0 of 8  88 to 112
gaps up to 23    24 at 60     72            3 7 9 14       4 5 6 4        0 of 8  90 to 108
gaps up to 23    no           72            4 3 2 9        3 3 3 8        0 of 8  89 to 99
===============  ===========  ============  =============  =============  ======  ===========

The passing forms change from one setting to the next without a trend, as they did for the fixed slice caps
of the earlier record (4 of 8 forms at 28 symbols), and no setting came near all eight.

In every failing form of the copies one or two channels dropped 1 to 25 samples each, and the run stopped on a
soft symbol that differed from the model, as on the design. No copy was run through the other benches, and the opened burst has no guard for a marker in the gap or in the last
slice's unread words, which would place the new burst's first slice on the wrong words.

The design itself was run again at 567f9e7 (Verilator, 4 build threads):

=============================================  ==============================================  =================
Run                                            Result                                          Time of each run
=============================================  ==============================================  =================
``tests/run_bench.sh``, 12 runs                all pass                                        1.0 to 9.8 s
``adapt_off``, ``reset_fe_ready``              both pass                                       19.4 s, 1.1 s
``hold_sustained``, 3 us holds                 0 of 8, first losses in holds 4 17 3 12         3.7 to 17.4 s
                                               (spread) and 3 3 3 10 (bunch), most unread
                                               93 to 110
``hold_sustained``, ``+hold_ns=2500``          8 of 8, most unread 83 to 102                   23.4 to 30.7 s
``hold_sustained``, ``+hold_ns=2000``          8 of 8, most unread 71 to 84                    23.0 to 23.8 s
``drop_range``, 12 forms (``JOBS=4``)          all pass                                        18 to 192 s
``budget_worst``, eight forms                  all pass, most unread 51 to 61                  6.7 to 24.4 s
``budget_worst``, ``+hold_ns=2000``            pass, most unread 68                            6.5 s
``budget_worst``, ``+hold_ns=3000``            pass, most unread 82                            7.7 s
``budget_worst``, ``+hold_ns=4000``            fails, 2 samples dropped on channel 0           2.4 s
``budget_sixteen``, eight forms of 4 runs      all pass, no drop, most unread 62 to 70         8.8 to 31.5 s
=============================================  ==============================================  =================

The builds took 47 to 61 s. The 3 us figures are those of the earlier record, hold for hold. The bench was
built with 4 threads instead of the 8 of its script, from a copy of the script in the build folder. The budget
runs other than the default form of ``budget_worst`` ran the binary that ``buffer_budget/run.sh`` had built,
with the plusargs of the run record Buffer budget on all sixteen channels, four at a time. Most unread is the
certain count that the testbench reports. ``budget_sixteen`` reached 62 to 70 by form, against 42 to 70 in the
run record Repeated holds at the sustained workload, and its forms were not run in the four-state simulator.

Not checked
-----------

* The 3 us limit of the interface specification is not met. ``hold_sustained`` fails in all eight forms, and
  no rule tried in the sequencer passed more than three.
* Other thresholds of the slice limit and of the urgent turn, and a seed beyond 4, were not tried. The copies
  were neither synthesized nor run through any bench but ``hold_sustained``.
* The four-state simulator, sign-off's bench, coverage, mutants and synthesis were not run, because the RTL
  is unchanged.
