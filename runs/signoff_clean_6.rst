Clean sign-off of 54ecb9d
=========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of 54ecb9d with an empty build folder, in
5,501 s. 54ecb9d holds every correction made after release 1.1: the sample counters, the testbench's random
starts, the engine's slice gap fix and the top ECO's clock jog step. Both levels gave SIGNOFF PASS, and every
project check passed except the top's core clock skew at the slow corner, so make exited 2 and the commit is
not a release::

    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    skew: 0.757 ns (limit 0.7 ns)
    clock insertion violations: 1
    result: FAIL

The ECO's jog step found no trunk pin to mend on this layout (``eco: 0 trunk pins jog below Metal4``), and
the clock layer, padding and free Metal4 track rules counted 0 at both levels. The run's sign-off record was
not committed, since the build is not released.

Figures
-------

=============================================  ==========================  ==========================
Figure                                         Release 1.1                 54ecb9d
=============================================  ==========================  ==========================
engine setup slack, slow corner                0 (latches borrow)          0 (latches borrow)
engine worst flop-to-flop setup slack          +0.380 ns                   +0.376 ns
engine hold slack                              +0.073 ns                   +0.072 ns
engine cells (synthesis, placed)               38,117, 42,936              38,925, 43,629
engine utilization                             49.3%                       50.4%
engine clock latency (sign-off)                1.589 ns                    1.551 ns
top setup slack, slow corner                   +0.417 ns                   +0.256 ns
top hold slack, worst corner and mode          +0.109 ns                   +0.105 ns
top flat timing, hold slow and fast            +0.221, +0.081 ns           +0.194, +0.076 ns
core clock insertion, slow and fast            3.614, 1.513 ns             3.598, 1.606 ns
core clock skew, slow and fast                 0.426, 0.226 ns             0.757 (limit 0.7), 0.391 ns
top cells (synthesis, placed), utilization     43,242, 66,242, 55.7%       43,088, 65,176, 55.6%
power, engine and top (typical, workload)      37.08, 194.46 mW            38.41, 198.17 mW
static IR drop, engine and top                 0.137%, 0.403%              0.131%, 0.418%
coverage of the top, lines and branches        99.22%, 98.15%              98.88%, 97.64%
mutants of the top, all and control            28 of 30, 17 of 20          29 of 30, 18 of 20
soft-symbol throughput                         81.85 Msym/s                81.92 Msym/s
=============================================  ==========================  ==========================

Skew
----

The project's check of the core clock through the hierarchy reads, at the slow corner::

    insertion: 3.598 ns at g_buffer[7].u_burst_buffer.u_sram.read_data[0]$_DFF_P_/CLK (limit 5.1 ns)
    earliest: 2.841 ns at u_engine0/u_window.lane_sample[55]$_DFF_P_/CLK
    late 3.591 u_symbol_merge.g_fifo[0].g_entry[5].entry[29]$_DFF_P_/CLK

The late end is the top's own registers behind clock gates, the burst buffers' read data and the merge FIFO's
entries, as in release 1.1 (3.614 ns there). The early end is engine 0's window and lane registers, 2.841 ns
against 2.925 ns at the earliest sink of the ebd5c88 build (``signoff_clean_4``, skew 0.638 ns) and 3.189 ns in
release 1.1. The new engine reaches its registers 0.04 ns sooner on average from its clock pin (1.551 against
1.589 ns). How much of the rest comes from the top's tree at engine 0's clock pin was not broken down. The skew has grown with each rebuild of the top (0.426, 0.638 and 0.757 ns
at the slow corner), so the top's tree needs to hold the engines' clock pins and the gated top branches
together by construction, not by placement. That change has not been made.
