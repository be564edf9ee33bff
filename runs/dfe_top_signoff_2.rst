Whole sign-off of the routed top
================================

``make signoff-level-dfe_top SIGNOFF_FLAGS=--record THREADS=8`` rebuilt the
top by make at 905cbce (views of the
engine's third sign-off, clock access stage, scan pieces that end on no
synchronizer, ECO of the scan enable tree's slew) and ran the whole sign-off,
the first whole run at the top. DRC of the merged GDS took 7,524 s.

Report
------

::

    OPEN  size         1 of 2 items passed, 14 s
            fail cells: 41399 cells (at most 40500), buffers and ties aside; 27000 planned
    PASS  structure, bench, placement, antenna, crossings, coverage, grid, equiv,
          parasitics, electrical, slack, corners, macros, exceptions, clocks,
          constrained, sdc, power, gatesim, routing, rtl, ir, mutants
    PASS  lvs          12 of 12 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 7524 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN dfe_top (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

An earlier whole run of the top built without the scan and ECO fixes was
stopped once it had shown two failures: crossings (chain 7 ended a piece on
a release pointer synchronizer's first stage, which fed a lockup latch) and
electrical (7 pins of the scan enable tree over the slow-corner slew limit,
2.71 ns against 2.51). Both were fixed and checked with ``--only`` on a copy
of the build before this run.

Figures
-------

============================== ===============================================
Figure                         Value
============================== ===============================================
synthesized cells              43,096 (41,399 logic, 40,500 allowed)
all levels' cells              189,511
die, core                      15.975 mm2, 15.832 mm2
utilization                    55.4%
setup slack                    +0.002 ns
hold slack                     +0.052 ns
static IR drop                 0.26%
power (typical, workload)      138.9 mW
wire length                    5,738,322 um
coverage                       99.22% lines, 98.15% branches
mutants                        28 of 30 and 16 of 20
bench throughput               81.85 Msym/s
============================== ===============================================

Project checks
--------------

Run by make after the sign-off on its outputs, and beside it on the same
outputs (folder ``build/lead/topchecks``) with the same results where both
finished:

======================================= ==============================================
Check                                   Result
======================================= ==============================================
clock layer rule                        14 (open, ``signoff/pending``)
padding rule, free Metal4 track rule    0, 0
flat timing, slow and fast, both modes  PASS: setup 0 (latches borrow), hold +0.098 ns
                                        slow, +0.052 ns fast; port paths cut
core clock insertion and skew, slow     2.983 ns, 0.476 ns (limits 5.1, 0.7)
core clock insertion and skew, fast     1.247 ns, 0.211 ns
four-state after reset                  PASS, 10,520 samples, 0 unknown
scan shift, top with engines            PASS, 8 chains, 4,502 to 4,505 cycles
======================================= ==============================================

Open: the top's cell count over its bar, and 14 clock layer pieces.
