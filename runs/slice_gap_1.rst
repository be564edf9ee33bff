Idle gap at a change of slice
=============================

At L = 4 the engine leaves the slicer idle for 28 cycles at each change of slice, 34 cycles from the last
symbol of one slice to the first of the next. The design specification plans about 12 idle cycles, because
the next slice is prefetched behind the running one (section Throughput budget), and the buffer budget rests
on that figure (run record "Buffer budget at the full nominal load"). A trace of one change of slice shows
three steps that run after the last symbol instead of beside the slice. A patch on a copy of the RTL,
``tests/cases/buffer_budget/gap.patch``, brings the gap to 21 cycles (15 idle) and passes ``budget_worst`` in
all eight forms of that record. The RTL is not changed here.

Trace
-----

Display probes were added to a copy of ``engine_ctrl`` and ``burst_sequencer`` outside the repository, and
printed engine 0's state in every ``clk_core`` cycle of ``budget_worst`` (default plusargs) on the RTL and
testbench of 15d6a45. The change from channel 2's slice (symbols 60 to 79) to channel 3's ran as follows,
with cycles counted from 26.300 us.

==========  =========  =======================================================================================
Cycle       Time (us)  Event
==========  =========  =======================================================================================
19          26.439     channel 2's slice starts (flip)
21 to 36               write-back of the old context
23 and 25              the sequencer sends channel 3's command, which enters the engine's queue at 25
39 to 58               16 reads of channel 3's context, shadow bank loaded at 58
115         27.140     the stream reaches channel 3's first sample with 8 of 8 sample credits in use, and reads
                       it from the burst buffer at 119
124         27.205     that sample reaches the engine's pins and waits in the FIFO behind channel 2's last
                       samples
134         27.278     channel 2's last symbol issues and takes the last pair from the FIFO
135 to 167             the prefetch takes the new window one sample a cycle, and the FIFO runs empty at 141,
                       151 and 160
140                    flush token issued
150                    channel 2's last slicer input (``z_load``)
160                    pipeline drained
167         27.519     window full (28 of 28 samples), flip
168                    channel 3's first symbol issues, and its slicer input follows at 184, 34 cycles after 150
==========  =========  =======================================================================================

In every idle cycle the flip waits for the window (``fill_done`` in ``engine_ctrl.sv`` line 211), and from
cycle 160 on for nothing else. The context prefetch ended 109 cycles before the flip.

Cause
-----

Three steps wait for the running slice's last symbol, where the specification overlaps them with the slice.

* The new window enters only after the running slice's last pair. ``prefetch_pop`` (``engine_ctrl.sv`` line
  219) waits for ``run_needs_samples`` to fall, because the window is taken from the head of the one sample
  FIFO, behind the running slice's samples. It then takes one sample a cycle (``sample_window.sv`` lines 113
  to 123), 28 at L = 4, which took 33 cycles here.
* The sequencer cannot send the window earlier. The FIFO holds 8 samples (``SMP_CREDITS``, ``dfe_pkg.sv``
  line 91), and the stream waits while all 8 credits are out (``burst_sequencer.sv`` line 674), which they
  are while the running slice's samples fill the FIFO. The first new sample arrived 10 cycles before the last
  pair. A sample takes 5 cycles from ``stream_go`` to the engine's pin register (read request, SRAM read, two
  tag stages and ``smp_valid``, ``burst_sequencer.sv`` lines 1121 and 1245), and its credit 2 more to return,
  so after the FIFO runs empty the stream still pauses about one cycle in nine.
* Behind the window, the banks change over only once the pipeline is empty (``drained``, ``engine_ctrl.sv``
  lines 194 and 211). The flush token follows the last symbol by P = 6 cycles and leaves the last of the 19
  stages 26 cycles after it, which alone would give 27 cycles from last to first symbol.

The burst buffer adds only its read cycle, and the context traffic is hidden behind the slice.

Patch
-----

``gap.patch`` applies with ``patch -p1`` from the repository root to a copy of ``rtl/``. It makes three
changes.

1. Direct prefetch (``engine_ctrl.sv``, ``sample_window.sv``, ``dfe_engine.sv``). An arriving sample goes into
   the prefetch window instead of the FIFO when a slice that is not a cont waits in the queue, its window is
   not yet full, and the FIFO holds exactly the samples that the running slice still takes
   (``run_samples``). Its credit returns at once. Two new assertions check that such a window starts on the
   sample marked by ``smp_next`` and holds no other marked sample.
2. Earlier swap (``engine_ctrl.sv``). The flip waits for ``swap_clear`` instead of ``drained``. No real token
   may be left in any stage, and the flush token must be past its history shift (stage P + 6). The flush
   token's later stages only carry masked slicer, error and symbol strobes.
3. Sample FIFO and credits from 8 to 16 (``dfe_pkg.sv``, ``sample_window.sv``, ``engine_ctrl.sv``,
   ``burst_sequencer.sv``), so that the running slice's last samples in the FIFO leave credits for the new
   window.

The same change of slice with the patch, traced in the same way (cycles from 27.800 us): the stream reaches
channel 2's first sample at 24 with 16 of 16 credits in use. The sample arrives at 33 and goes into the
prefetch window while channel 1's last 12 samples wait in the FIFO. The window is full at 67, the cycle in
which channel 1's last symbol issues. The flush token follows at 73 and the flip at 87, 20 cycles after the
last symbol, and the new slice's first slicer input comes 21 cycles after the old slice's last.

The gap is now set by the swap. The last symbol's error turn (stage P + 11) and the flush token's history
shift (stage P + 6) both fall 19 cycles after the last symbol issues. Copies of the patch that swapped one
cycle earlier and two cycles earlier both gave wrong soft symbols in ``budget_worst`` within 15 us, so the
swap has no margin left. At L = 4 the two conditions fall due in the same cycle, so a copy without the flush
token's condition, and one that let real tokens stay in the error stages, gave the same gap and verdict as
the patch. Reaching the planned 12 idle cycles (18 from last to first symbol) would need the new slice's
first token to enter while the old slice's last two tokens still update their bank, which needs a bank chosen
per stage. That was not tried.

A copy with only the first change ("direct only") and one with the first two ("FIFO 8") show what each change
buys. A copy of the patch without the condition on ``run_samples`` failed the new assertion at 11.3 us.

Results
-------

All runs used copies of the RTL at 15d6a45 with the testbench as it stands, built in Verilator by
``tests/cases/buffer_budget/run.sh`` and ``tests/run_bench.sh`` with 3 build threads. The gap is the widest
between slices while bursts are offered, from last to first symbol. Most unread is the largest certain count
over channels 0 to 3 (channel in parentheses), against the budget of 94, and dropped is the total over the
channels.

=====================================  ==============  ============  ==============  ==============
Run                                    Design          Direct only   FIFO 8          ``gap.patch``
=====================================  ==============  ============  ==============  ==============
default, gap                           34              27            25              21
default, most unread and dropped       110 (1), 17     90 (0), 0     80 (1), 0       66 (3), 0
default, slices and mean symbols       66, 22.7        186, 19.0     201, 17.6       318, 12.5
``+hold_ns=0``                         102 (2), 2      not run       74 (3), 0       61 (1), 0
``+uniform``                           99 (2), 2       not run       81 (3), 0       71 (3), 0
``+uniform +hold_ns=0``                99 (2), 4       not run       78 (1), 0       58 (1), 0
bursts of 700                          110 (0), 5      not run       70 (3), 0       70 (3), 0
bursts of 2,000 for 300 us             120 (2), 2      not run       100 (3), 0      70 (2), 0
the same, ``+hold_ns=0``               110 (0), 14     not run       70 (3), 0       70 (0), 0
``+uniform +spacing=115``              53 (1), 0       not run       51 (2), 0       51 (2), 0
gap in the seven full-load forms       34              27 (default)  25 to 27        21
forms that pass                        1 of 8          1 of 1        7 of 8          8 of 8
bursts of 2,000, between commands      1,072 cycles    not run       785             630
``budget`` run, most unread            91              not run       not run         52
runs of the design description         12 of 12 pass   not run       not run         12 of 12 pass
``workload`` throughput                81.85 Msym/s    not run       not run         81.92 Msym/s
engine testbench, sign-off items       11 of 11        not run       not run         11 of 11
cells after synthesis                  38,118          not run       38,245          38,926
cell area after synthesis (um2)        569,638         not run       571,724         585,118
=====================================  ==============  ============  ==============  ==============

The design's column, run again here, matches the buffer budget's record. The FIFO 8 copy fails with bursts of
2,000, at 100 unread with no drop. With the patch the longest slices are 29 symbols with bursts of 700 or
2,000. The forms with shorter bursts also show runs of 75 to 174 symbols, which come after 180 us, when bursts
are no longer offered and one channel is left.

The engine testbench ran as sign-off's bench check, ``signoff run signoff/dfe_engine.toml -j 3 --only
lock,design,bench``, on the worktree at 15d6a45 and again with the patch applied to ``rtl/`` for that run
only. Its eight runs passed both times. The testbench fixes 8 sample credits in its own source, so it fills
only half of the patched FIFO. A copy with 16 credits, outside the repository, also passed all eight runs.

In the four-state simulator, ``tests/run_bench_4state.sh`` passed all 12 runs on the patched copy, and
``budget_worst`` passed there with a gap of 21 cycles and at most 66 unread samples. The simulator ran with 3
threads instead of the 4 that the project's wrapper gives.

The synthesis figures come from ``make synth LEVEL=dfe_engine THREADS=3`` on copies of the repository, with
the SRAM's 93,181 um2 not in the cell area. The patch adds 808 cells, 165 of them registers, and 15,480 um2
(2.7%), nearly all in the deeper FIFO. The FIFO 8 copy adds 127 cells and 2,086 um2. After synthesis (ideal
clocks, before repair) the worst slack was -0.95 ns with the patch against -1.09 ns on the design, and the 20
worst paths start and end in the lanes, the tap store and the gain and phase unit, as on the design, none at
a register of the changed logic. At its third sign-off the routed engine held 693,431 um2 of cells and
93,181 um2 of SRAM, 49.3% of its core (design specification, section Floorplan). Adding the difference after
synthesis gives an estimate of 50.3% with the patch and 49.4% for FIFO 8, in the same outline. The scan swap
and repair of the new cells are not in these estimates.

Not run
-------

* Synthesis of the top, layout, timing at the corners, equivalence and sign-off of either level.
* Coverage, mutants and netlist simulation, and the four-state runs on the design.
* ``budget_worst`` on engines other than engine 0, and in any simulator but Verilator.
* The direct only and FIFO 8 copies ran only the runs that the table gives.

Open
----

* The gap is 21 cycles, 15 idle, not the planned 12. By the throughput budget the slices then settle near
  1.45 x 15 = 21.8 symbols, and with bursts of 2,000 they averaged 20.8.
* With ``+spacing=115`` the widest gap is 47 cycles (34 on the design). It was traced at 98.2 us: a seeded
  first slice was queued 3 cycles before the running slice's flush, after that slice's first symbol, so the
  36-cycle bound does not apply, and its seed load took 42 cycles. At that load the engine now runs out of
  queued slices at times.
* The engine testbench's longest gaps stay at 30 cycles. They follow slices of 4 symbols, where the context
  or seed load ends last (one traced at 246.9 us of its ``workload`` run, on an earlier form of the patch with
  the swap one cycle later).
* The swap rule was derived and run at L = 4 only.
* The patch changes the engine's sample credits, which the design specification gives as 8 (section Engine
  ports), and the swap rule (section Swap, prefetch and write-back). The buffer budget and the gap there
  would take the new figures. As a change of the architecture it needs a design review before the RTL
  changes, then synthesis of both levels, layout and sign-off.
