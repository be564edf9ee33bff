Third sign-off of the routed engine
===================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` rebuilt the engine by make
at d465f71 (clock access stage in routing, clock pin on Metal4, views written
with wire delays) and ran the whole sign-off, then the project's own checks.
The sign-off took 39 min of wall time, most of it DRC (2,344 s). The layout is
the one that ``dfe_engine_routed.png`` showed at the time (the picture now shows release 1.3).

Report
------

::

    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 190 s
    PASS  bench        13 of 13 items passed, 279 s
    PASS  slack        39 of 39 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  gatesim      20 of 20 items passed, 808 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  lvs          10 of 10 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1076 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 2344 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfe_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Lock, design, placement, grid, macros, parasitics, electrical, corners,
exceptions, constrained, clocks, sdc, power and rtl passed too.

Figures
-------

============================== ===============================================
Figure                         Value
============================== ===============================================
synthesized cells              38,117 (37,028 logic)
die, core                      1.635 mm2, 1.596 mm2
cell area (no fill), SRAM      693,431 um2, 93,181 um2
utilization                    49.3%
setup slack                    0 (lockup latches borrow; every other end meets)
hold slack                     +0.073 ns
clock latency, skew            1.589 ns, 0.176 ns (the engine's own registers)
static IR drop                 0.105%
wire length                    2,139,962 um
power (typical, workload)      23.73 mW
coverage                       99.38% lines, 99.15% branches
mutants                        28 of 30 and 20 of 20, with the engine port
                               testbench; 25 of 30 by the top-level testbench
                               alone, which a release counts
bench throughput               81.85 Msym/s
============================== ===============================================

The workload's power fell from 33.86 mW (``dfe_engine_signoff_2.rst``) to
23.73 mW: the workload run now ends with a long step on engine 0 alone, which
lowers the mean activity of the engine that the figure is taken from.

Project checks
--------------

============================== ======================================================
Check                          Result
============================== ======================================================
clock layer rule               0
padding rule                   0
free Metal4 track rule         0
scan shift, final netlist      PASS, 8 chains of 678 flops
floorplan and scan targets,    FAIL in this run: the chain tracer followed at most
routed layout                  three buffers and lost four chains behind the hold
                               repair's delay cells. With the tracer fixed (up to 16
                               buffers), PASS on the same layout: utilization 49.3%,
                               8 chains of 678 flops
============================== ======================================================

Nothing is open at the engine. The release bar on mutants (the top-level
testbench alone) is not met.
