Top with the buffer read fix
============================

The top was rebuilt at d3927e3 in the project's main build folder, from synthesis to GDS with
``make finish views LEVEL=dfe_top THREADS=8``, with the buffer read fix of f9971dc and the scan stitching change
of d3927e3. The first build at c731589 stopped in placement::

    Error: place.tcl, 13 scan: chain 7 on clk_reg holds only synchronizer first stages

The stitching kept every flop whose data comes from another clock off a chain piece's end. The east strip of
``clk_reg`` then held only ``reg_rdata`` flops, which take the core's read result across the register port's
handshake. They are not synchronizer stages, since each feeds more than one load. The stitching now keeps
only a synchronizer's first stage off a piece's end: data from another clock or a tie, and exactly one flop
of its own clock as load. Of 337 flops with data from another clock or a tie, 263 are such stages. The build
then ran in 855 s, with router DRC and antennas 0.

``make signoff-level LEVEL=dfe_top THREADS=8`` then ran from 02:33 to 03:18 UTC (2,670 s), with the engine's
sign-off outputs of ``signoff_clean_2`` (the engine's layout is unchanged, finished DEF ``bb44266e...``)::

    PASS  slack        45 of 45 items passed, 596 s
    PASS  gatesim      24 of 24 items passed, 959 s
    PASS  mutants      2 of 2 items passed, 1778 s
    PASS  lvs          12 of 12 items passed, 1788 s
    PASS  drc          3 of 3 items passed, 1835 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dfe_engine: build/signoff/dfe_engine/report.json says PASS, but changed since: rtl/top/burst_buffer.sv
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dfe_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The one failure is the engine's report. The engine's configuration has the top-level testbench as an extra
bench, which reads the top's RTL, so the fix makes the engine's report stale although the engine's layout has
not changed. A whole run of the engine at d3927e3 and then of the top will clear it. That was not done here.

The project's checks all pass:

======================================  =========================================  ==========================
Check                                   d3927e3                                    release 1.0
======================================  =========================================  ==========================
flat timing, hold                       +0.109 ns slow, +0.051 ns fast             +0.009, +0.031 ns
flat timing, setup                      0 (latch ends) slow, +1.847 ns fast        0, +1.919 ns
core clock insertion, slow and fast     3.157 ns, 1.325 ns                         2.971, 1.221 ns
core clock skew, slow and fast          0.562 ns, 0.225 ns                         0.457, 0.171 ns
clock layers, padding, free tracks      0, 0, 0                                    0, 0, 0
routed floorplan targets                pass, 250 pins on their sides              pass
scan shift                              8 chains, 4,502 to 4,505 cycles            4,502 to 4,505
four-state                              10,520 samples, 0 unknown                  0 unknown
======================================  =========================================  ==========================

Sign-off's figures: setup +0.270 ns, hold +0.051 ns (release 1.0: +0.222 and +0.009 ns), 42,992 cells,
utilization 55.4%, static drop 0.403%, power 192.63 mW, lines 99.22%, branches 98.15%, mutants 29 of 30 and
17 of 20. Survivor 10 of this draw, which survived the ``--only`` run of ``buffer_read_reset_1``, was not
caught here either: sign-off's own proof marked it equivalent (``mutants.csv``: ``10,all,equivalent``). That run and this one differ in the simulator's random start values, and the reason for the difference
was not traced. The layout was placed and stitched anew, so the path that set release 1.0's +0.009 ns no longer
exists in that form. No repair was aimed at hold margin, and the new figure comes from this placement. The kit's extra DRC rules were not run on this layout, and
no release run was made.
