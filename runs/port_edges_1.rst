Port edges and adaptation switch-off
====================================

Three new checks look for faults in how the block treats a change that comes from another clock domain or
from a register write while work is under way. Each was run on the RTL of a1b2fb1, which none of these
commits changes, with the testbenches of this record's commit. All three fail there, as expected. Each part
of them was also seen to pass, on the current RTL or on a local edit that repairs the fault or stands for a
correct design. These edits were not committed, because the repairs belong to the RTL.

Adaptation switched off during an update
----------------------------------------

``adapt_off`` (Testbenches, section Adaptation switched off during an update) writes CTRL = 0 in a chosen
cycle of an estimator update and compares every channel's taps with whole updates at step code 4. On the
current RTL the update in flight finishes with step code 0 whenever CTRL = 0 reaches the estimator in the
accumulating pass or in the round cycle after it, because ``ingress_estimator.sv`` loads the step shift from
CTRL in that round. With ``+adapt_target=N`` the run printed:

.. code-block:: text

   116.63 us: adapt_off: trial 0 aimed at cycle 81 of an update, CTRL = 0 reached cycle 79 (accumulating pass) of channel 5
   BENCH FAIL: at 155374.1 ns: channel 5: taps after 1 updates (1 new) are not those of whole updates at step code 4, but of one more at step code 0
   155.37 us: channel 5: ingress word 0 reads ce06a3bc72a38670, expected c70703bc02a98669

==========  ==============  ===================  ==============================================
Aimed at    Reached         Phase                Current RTL
==========  ==============  ===================  ==============================================
12          11              accumulating pass    fail, one update at step code 0
81          79              accumulating pass    fail, one update at step code 0
176         175             accumulating pass    fail, one update at step code 0
179         178             accumulating pass    fail, one update at step code 0
180         181, then 179   write-back, round    pass at 181, then fail at 179 (channel 10)
186         186             write-back pass      pass
280         279             write-back pass      pass
372         372             write-back pass      pass
==========  ==============  ===================  ==============================================

Cycle 180 (the cycle after the round) was not reached on the current RTL. By the RTL the shift is loaded
by then, so the run would pass there. The full run stops 5 us after its first failure, at trial 0.

A local edit that takes mu_e into a register when the 24th sample is accepted, and loads the shift from it,
passes the full run in 24 s (712 us simulated) with every phase met:

.. code-block:: text

   315.67 us: adapt_off: trial 3 aimed at cycle 179 of an update, CTRL = 0 reached cycle 180 (update round) of channel 6
   380.35 us: adapt_off: trial 4 aimed at cycle 180 of an update, CTRL = 0 reached cycle 179 (update round) of channel 11
   711.53 us: adapt_off: switch-offs in the accumulating pass 3, the update round 2, the write-back pass 3
   BENCH PASS

A second local edit, on top of the first, abandons the update when adaptation is switched off in the
accumulating pass. The taps then stay whole updates, and the check that the update under way completes fails
instead:

.. code-block:: text

   BENCH FAIL: at 149934.1 ns: adapt_off: channel 5 did not complete the update under way when adaptation was switched off

The run needs the estimator probe of ``tests/cases/extra_runs`` to place its write, and takes 24 to 28 s in
Verilator, so it stays out of the design description.

Register port at the core reset
-------------------------------

The unit test of ``reg_bank`` now lowers the core reset 0.3 ns before or after each of the first ten
``clk_reg`` edges of a CTRL write, a CTRL read and a window read. Zero-delay simulation cannot show the fault
itself, in which the flops of the port state take the asynchronous fall of ``core_ready`` on different sides
of an edge, so the access checks pass on the current RTL. The edge check on ``core_ready`` fails:

.. code-block:: text

   ERROR 795088000: core_ready went 0 5.688 ns after a clk_reg edge, not at one
     25 accesses acknowledged before the core reset, 35 served after it
     fall before the edge: request 3, issue 3, wait 11, answer 2, acknowledge 11, idle 0
     fall after  the edge: request 0, issue 3, wait 10, answer 3, acknowledge 10, idle 4
   reg_bank: core_ready changed 715 times, 357 of them between clk_reg edges
   reg_bank: FAIL with 357 errors

To see the access checks fail, ``reg_bank.sv`` was edited locally so that the wait state behaves as the split
outcomes of the fault would make it behave. The same test gave:

==============================================  =====================================================
Local edit of the wait state at the fall        What the sweep reported
==============================================  =====================================================
enter the acknowledge state with ``reg_ack``    ``no acknowledge for address 001``, and the write lost
low                                             (CTRL read back 0, expected the data)
raise ``reg_ack`` in the answer's cycle and     the write performed again after the reset (CTRL read
return to issue                                 back b5, expected 0), and a window read repeated
                                                after the reset although acknowledged before it
acknowledge at once without the answer          wrong read data (0) on CTRL and window reads
``core_ready`` taken through a two-flop         0 of 1,317 changes between edges (edge check passes)
synchronizer in ``clk_reg``
==============================================  =====================================================

The last edit is not a repair. It delays the withdrawal of the request, and the older core reset steps of
the test then fail on it.

Descriptor port at ``rst_fe_n``
-------------------------------

The port edge monitor now runs in every run of the top-level testbench. On the current RTL it fails
``reset_fe`` of the design description, because ``rst_fe_n`` clears ``dsc_ready`` at once through the
sequencer's reset synchronizer:

.. code-block:: text

   BENCH FAIL: at 9140.7 ns: clk_core output changed 3.443 ns after a clk_core edge: dsc_ready 0, sym_valid 1, sym_data 0c05de4f

``reset_all`` passes, because ``rst_core_n`` is asserted with ``rst_fe_n`` there. The other ten runs of the
list pass in Verilator. The ``clk_reg`` half of the monitor was seen to fail on a local edit that clears
the port's flops with the core reset: ``reset_core`` then printed ``clk_reg output changed 3.350 ns after a
clk_reg edge: reg_ack 0``.

``reset_fe_ready`` run one offset at a time (``+offset_ns``) on the current RTL:

==========  ===============================  ========================
Offset      Transfers counted by the MAC     Outcomes counted
==========  ===============================  ========================
0.3 ns      13                               12
1.0 ns      13                               12
2.0 ns      13                               12
3.0 ns      13                               12
4.0 ns      12                               12
5.5 ns      12                               12
6.8 ns      12                               12
==========  ===============================  ========================

Every offset also fails the edge monitor twice, once for each fall, for example ``clk_core output changed
6.300 ns after a clk_core edge: dsc_ready 0`` at 1.0 ns. Up to 3.0 ns the fall comes after the end of the
output budget (3.3 ns before the edge at 7.3 ns), so the MAC takes the descriptor and the block does not:

.. code-block:: text

   1.71 us: reset_fe_ready: offered, dsc_ready low from clk_core edge 1 after the fall
   2.07 us: reset_fe_ready: idle, dsc_ready low from clk_core edge 1 after the fall
   3.67 us: reset_fe_ready: rst_fe_n fell 1.00 ns before a clk_core edge: 13 descriptors transferred at the port, 12 outcomes
   BENCH FAIL: at 3674.1 ns: reset_fe_ready: 13 descriptors transferred at the port but 12 outcomes counted

Two local edits of ``burst_sequencer.sv`` show the other side. With ``dsc_ready`` lowered synchronously, two
``clk_core`` edges after a two-flop synchronizer of ``rst_fe_n``, the run passes at every offset, 84
transfers and 84 outcomes, with ``dsc_ready`` low from edge 3 after an idle fall. ``reset_fe`` passes on the
same edit. With the reset term removed from ``dsc_ready``, the new check fails with ``reset_fe_ready:
dsc_ready high after clk_core edge 4 of rst_fe_n`` (and edges 5 and 6), as does the older reset monitor. The
offered falls alone did not show this, because the capture of the offered descriptor lowers ``dsc_ready``
within the four edges.

The run takes 0.2 s, but the design description already lists twelve runs, the most that sign-off takes, so
it runs from ``tests/cases/extra_runs/run.sh``.

Four-state simulator
--------------------

``tests/cases/extra_runs/run.sh four`` printed the same lines as Verilator for both runs, which stop 5 us
after their first failure (adapt_off 5.5 s, reset_fe_ready 0.6 s). ``reset_reg``, ``reset_core`` and ``workload`` pass there with the monitor, and
``reset_fe`` fails on the same change at 9140.7 ns. The ``reg_bank`` unit test in four states met the same
phases and reported 308 of 718 changes of ``core_ready`` between edges. Its random draws differ from
Verilator's.

Not checked
-----------

* No check sees two flops take one change on different sides of an edge. The edge checks stand for it.
* The local edits that pass ``adapt_off`` and ``reset_fe_ready`` ran in Verilator only, and the eight runs of
  the list other than ``reset_reg``, ``reset_core``, ``reset_fe`` and ``workload`` were not run in four
  states with the monitor.
* The phase coverage checks (every phase met in ``adapt_off``, and issue, wait, answer and acknowledge from
  both sides of an edge in the unit test) were never seen to fail.
* ``scan_out`` is not watched, and no other flop that a foreign reset clears asynchronously was searched for
  in the RTL.
* The flop that the MAC uses to take ``dsc_ready`` is modelled by sampling at the end of the output budget.
  Its metastability is not modelled.
