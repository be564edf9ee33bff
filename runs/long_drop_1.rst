Drops of 32,768 samples and more
================================

A drop that moved a channel's position by 32,768 samples or more past a burst's start or end reversed the
sequencer's comparisons with them. After such a drop under an accepted burst, every later descriptor of the
channel was rejected as overlap until the count had moved another 32,768 samples, and a queued burst whose
samples had all been dropped stayed accepted and ran 65,536 samples later on other samples. Both are fixed
at 8b1886c, where the starts and the end that a drop passes are marked from the drop's start and length.

Cause
-----

The sequencer compared its position with the head burst's start (``to_start``, which gives before, at or past
start, and so the discard of a queued burst) and with the last accepted end (``turn_end_passed``, which clears
``last_end_valid`` and so ends the overlap check) as signed 16-bit differences. These hold while the position
moves a sample at a time. A marker moves it in one step, and once the new position lies 32,768 or more
samples beyond a start or end, the difference reads as negative and the start or end looks ahead again.

What matters is the distance from the start or end to the marker's count, not the drop's length. In the probe
below, the first dropped sample is 0x00AE (traced in the sequencer) and burst A ends at 0x0364, 694 samples
later, so its end is reversed from a drop of 33,462 samples on. Drops just below and just above 32,768
samples were therefore handled correctly before the fix too. POSITION in the log lines is read after the
channel has drained, some samples past the marker.

Fix
---

When the drop is reported on the channel's service turn, the sequencer registers the drop's length and the
offsets of both slots' starts and of the last end from ``drop_base``, the position it expected. A cycle later
it compares each offset with the length, unsigned, and marks a start below the length (``start_dropped``) and
an end at most the length (``end_dropped``). A marked start counts as past and a marked end as passed, whatever
the signed difference says. ``drop_pending`` holds until the marks are set, and no descriptor of the channel is
evaluated while it is pending. The design specification, section Positions and drops, describes the rule.

Probe
-----

The runs were made with a probe task added to a copy of ``tb/dfe_tb.sv`` outside the repository, in Verilator,
on the RTL of a1b2fb1 (before) and of 8b1886c (after). Channel 0 sends at the nominal rate with engine 0
disabled. A seeded burst A of 400 symbols starts 42 samples after the known position, and in case (b) a burst Q
of 30 symbols is queued behind it, starting 0 to 400 samples after A's end (31,000 in one run). The channel
then sends at five times its rate until the target number of samples has arrived, so the region fills and the
rest is dropped, and engine 0 is enabled again. The probe checks ABORTED (1, or 2 with Q), that Q gives no
symbol, and then offers a burst of 40 symbols 40 samples after POSITION, which must be accepted and whose
symbols are checked against the model. The drop is the value of DROP_COUNT. In the rows marked partly, the
marker lies inside Q, so Q's start was dropped and its end was not.

Before, with a drop of 34,884 samples::

    PROBE drop 34884 samples, position 0x8933, A start 0x002e end 0x0364
    PROBE ABORTED 1
    PROBE new start 0x895b
    BENCH FAIL: at 749314.1 ns: drain: channel 0 burst at 35163 of 40 symbols delivered only 0
    PROBE REJ_OVERLAP 1

After, with the same drop::

    PROBE drop 34884 samples, position 0x8933, A start 0x002e end 0x0364
    PROBE ABORTED 1
    PROBE new start 0x895b
    PROBE REJ_OVERLAP 0
    105 soft symbols taken, 40 checked against the model, 0 on unknown contexts
    BENCH PASS

============  =========  ========  =====================================  ===========================
Case          Drop       Q after   Before (a1b2fb1)                       After (8b1886c)
============  =========  ========  =====================================  ===========================
(a)           4,370      \         pass                                   pass
(a)           32,580     \         pass                                   pass
(a)           32,836     \         pass                                   pass
(a)           33,348     \         pass                                   pass
(a)           33,502     \         new burst rejected as overlap          pass
(a)           34,884     \         new burst rejected as overlap          pass
(b)           4,372      200       pass, ABORTED 2                        pass, ABORTED 2
(b)           32,582     400       not run                                pass, ABORTED 2
(b)           32,838     0         pass, ABORTED 2                        pass, ABORTED 2
(b)           33,350     0         not run                                pass, ABORTED 2
(b)           33,504     0         ABORTED 1, Q left queued               pass, ABORTED 2
(b)           34,886     100       ABORTED 1, Q left queued               pass, ABORTED 2
(b)           35,910     10        not run                                pass, ABORTED 2
(b) partly    738        0         not run                                pass, ABORTED 2
(b) partly    31,712     31,000    not run                                pass, ABORTED 2
============  =========  ========  =====================================  ===========================

The twelve runs of the design description, ``budget_worst`` and ``budget_sixteen`` pass on 8b1886c in
Verilator.

The testbench run ``drop_range`` checks the same cases from the testbench itself. Its ten forms
(``tests/cases/long_runs/run.sh two drop``, two at a time) all pass on 962c01c, whose RTL is that of 8b1886c:

=============  ==============  ===============  ===========
Form           DROP_COUNT      ABORTED          Result
=============  ==============  ===============  ===========
6000           6,008           1                pass
32500          32,508          1                pass
32900          32,908          1                pass
33600          33,604          1                pass
35300          35,304          1                pass
each queued    as above        2                pass
=============  ==============  ===============  ===========

Synthesis
---------

``make synth LEVEL=dfe_top`` (two threads), on the commit before and on 8b1886c:

==================  ==========  ==========
Figure              3f07337     8b1886c
==================  ==========  ==========
cells               43,321      44,415
logic cells         41,554      42,703
registers           14,336      14,432
cell area (um2)     980,249     994,588
==================  ==========  ==========

The 96 new registers are the two start offsets, the end offset and the 48 marks. On the synthesized netlist,
timed by the open static timer with ideal clocks and no wires, the new offset registers have 2.29 ns of setup
slack at 7.3 ns, and the sequencer's worst register endpoint stays ``issued_remaining`` at 1.85 ns.

Not checked
-----------

* ``drop_range`` is not in the design description, so sign-off's bench does not run it.
* A queued burst that is only partly dropped (its start dropped, its end after the marker) ran only with
  drops that put the marker less than 32,768 samples past its start, where the signed difference was right
  before the fix too. A burst is at most 8,212 samples long, so a marker inside it is never 32,768 samples
  past its start.
* No run has the head burst still queued and not yet open when the drop begins. The sequencer reads idle
  samples up to a queued burst's start, so the region fills only behind an open burst in these runs.
* Nothing was placed, routed or signed off on this change, and no equivalence or mutant run was made.
* A drop of a multiple of 65,536 samples is not seen (the interface specification, section Buffer words) and
  was not run.
