Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of 408d2a6 with an empty build
folder. It built the engine from its RTL to GDS and views, gave SIGNOFF PASS for the engine with every project
check passing, and went on to build the top. The top then needed two more fixes (see Top layout), so its
level was run again with ``make signoff-level LEVEL=dfe_top THREADS=8 SIGNOFF_FLAGS=--record`` in the same
build folder, at 52e041e and then at 740c913. Nothing that the engine's stages read changed between these
commits (the stamps matched, and the engine was not built again), so the engine's run stands for 740c913 too.
Each time the top was built in that folder from its synthesis or from the changed stage, and its finished DEF
has the same SHA-256 sum as a separate build of the same commit (``d33ec930...`` at 52e041e, ``519454a8...``
at 740c913).

Engine
------

The engine's bench is now the engine testbench (``tb/engine/dfe_engine_tb.sv``, eight runs), with the top-level
testbench as an extra bench. ::

    PASS  bench        11 of 11 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 357 s
    PASS  lvs          10 of 10 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 880 s
    PASS  drc          3 of 3 items passed, 2327 s
    figures: synth_cells=38117 die_area_um2=1.6349e+06 ... power_mw=37.079 period_ns=7.3 setup_slack_ns=0
      hold_slack_ns=0.073015 timed_endpoints=28067 exceptions=5 excepted_endpoints=438 max_delays_ns=7.3
    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 100% of lines and branches, and the mutants 28 of 30 and 20 of 20. The power figure now comes from
the engine testbench's workload run (37.08 mW, against 23.7 mW from the top-level testbench's workload before),
and the static drop is 0.137%. Setup slack is 0 because the scan chains' lockup latches borrow. The kit's extra
DRC rules ran, since the engine's configuration keeps them in a whole run.

The project's checks on the engine: clock layers 0 (286 nets judged), padding 0 (5,778 padded cells), free
tracks 0, routed floorplan targets pass, and all 8 scan chains return their pattern after 678 cycles.

Top layout
----------

Four faults were found and fixed on the way, each in the layout scripts:

.. list-table::
   :header-rows: 1
   :widths: 28 37 35

   * - Fault
     - Cause
     - Fix
   * - The 34 ``sym_`` pins stood 0.3 um inside the notch's line, so the routed floorplan target failed
     - The pins were kept off the notch's Metal3 blockage, because the router takes a pin that touches a
       blockage for a short (34 shorts in a trial with the pins on the line)
     - The pins end on the line. The notch's Metal3 blockage keeps one Metal3 spacing (0.21 um) from each
       pin's end and closes the line between the pins (7898ea9). Pin sides are now 250 of 250
   * - Crossings failed in the first run of cf58eac: ``stage 1 of 2 (u_reg_bank.u_reg_reset.stage[0]) must
       feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4_1``
     - Timing-driven placement had buffered the tie that feeds the register port's reset synchronizer. The
       stitching's test for a synchronizer's first stage read only the direct driver, so it missed the flop,
       and a chain piece ended on it
     - The test now traces the data through buffers and inverters for a flop that feeds exactly one flop of
       its own clock (408d2a6). The piece hands over from ``stage[1]``, and ``--only crossings`` passed 9 of 9
   * - Clock layer rule 1 at 408d2a6: ``_01037_`` had 0.68 um of Metal3 above the final buffer level
     - The root buffer's pin ``A`` offers stack tracks at 757.92 and 758.40 um, and 758.40 is a reserved Metal4
       track. The router put the Via1 there and jogged on Metal3 to the trunk's Metal4 at 758.88. The stacking
       step found no Metal4 jog to the free track that keeps clear of the reserved one
     - The ECO stage moves such a stack, its Metal4 run and its Via4 to the free track, routes the nets it
       meets again (here ``_01033_``) and stacks the jogs that this leaves (52e041e). Clock layers 0
   * - Setup missed by 1.2 ps at 52e041e (below)
     - A drive-1 NAND (``_33416_``) drove 153 fF of wire with a slew of 1.42 ns. The ECO repaired on the flow's
       nominal extraction, where the path had +0.169 ns, while sign-off takes the slow corner's capacitance as
       1.12 times the nominal rules
     - The ECO reads its extraction with the capacitance unit set to 1.12 pF, as sign-off's slow SPEF does,
       and repaired 105 more nets (740c913). ``--only slack,electrical`` on that layout: 45 of 45 and 19 of 19

Top at 52e041e
--------------

::

    FAIL  slack        44 of 45 items passed, 766 s
            fail setup/func/slow_1p08V_125C: -0.001155 ns (at least 0), u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q
            to u_burst_sequencer.result_before_start[1]$_DFF_PP0_/D; 1 of 30114 endpoints miss, by 0.001155 ns in all
    make[1]: *** [Makefile:232: signoff-run] Killed

Every other group that finished passed (25 of them, mutants and crossings included; DRC and LVS did not finish). The run did not finish:
the kernel's out-of-memory killer ended the sign-off command during DRC and LVS, because the extra-rule DRC of
the same layout ran beside it (four KLayout processes of about 9 GB each, on 47 GB). The project's checks ran
on: clock layers, padding and free tracks 0, routed floorplan targets and scan shift pass (chains returned after
4,502 to 4,505 cycles), and flat timing failed on the same path::

    FAIL func_slow    setup WNS   -0.001 TNS     -0.001  hold WNS    0.009 TNS      0.000
    PASS func_fast    setup WNS    1.919 TNS      0.000  hold WNS    0.031 TNS      0.000

Top at 740c913
--------------

``make signoff-level LEVEL=dfe_top THREADS=8 SIGNOFF_FLAGS=--record`` ran from 20:52 to 21:45 UTC
(3,207 s, the ECO and finish stages included)::

    PASS  slack        45 of 45 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 2124 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 2146 s
    figures: bench_throughput_msym_s=81.85 synth_cells=43096 ... power_mw=192.61 period_ns=7.3
      setup_slack_ns=0.22155 hold_slack_ns=0.009002 timed_endpoints=82011 exceptions=15 ...
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    make signoff-level rc=0 end 2026-12-24T21:45:41Z seconds 3207

The worst hold end (+0.009 ns) is a shift-mode scan path, ``u_reg_bank.command_addr[7]`` to the ``SCD`` pin
of ``u_burst_sequencer.g_word[1].read_ptr[3]``. Coverage is 99.22% of lines and 98.15% of branches, mutants 28
of 30 and 16 of 20, static drop 0.403%. The engine's report covered the engine GDS that make had streamed, so
LVS took the engine as checked.

The project's checks, every one passing:

======================================  ======================================================================
Check                                   Result
======================================  ======================================================================
flat timing                             setup 0 (latch ends), hold +0.009 ns slow, +0.031 ns fast; shift
                                        setup +14.576 and +17.288 ns
core clock insertion, slow and fast     2.971 ns, 1.221 ns (limit 5.1 ns)
core clock skew, slow and fast          0.457 ns, 0.171 ns (limit 0.7 ns)
clock layers, padding, free tracks      0, 0, 0
routed floorplan targets                pass, 250 pins on their sides
scan shift                              8 chains, patterns back after 4,502 to 4,505 cycles
four-state                              10,520 samples, 0 unknown
======================================  ======================================================================

Hand-off views
--------------

``make handoff`` and ``make handoff-lef`` ran on a separate build of 740c913 whose finished DEFs have the same
sums as this run's, with the engine's sign-off outputs of this run. They gathered 28 files, and the three
rules count 0 at both levels::

    == handoff: engine abstract against its layout
    abstract violations: 0
    == handoff: top abstract against its layout, the engines' SRAMs exempt
    abstract violations: 0
    == handoff: top abstract
    top abstract violations: 0

The comparison of the engine's timing model with flat timing (``make handoff-timing``) was not run on this
top; its last run is ``handoff_views_2``, on the top built at 5e17d21.

The kit's extra DRC rules
-------------------------

The top's configuration now leaves the kit's extra DRC rules out of a whole run, as a release does
(``decks.extra_rules = false``), because they took about two hours of the top's run. ``make drc-extra
LEVEL=dfe_top`` runs them on the same GDS from a copy of the configuration that switches them on. Its run on
the layout of 52e041e was stopped after about an hour, when that layout was replaced and its memory had
ended the top's sign-off run. It has not been run on the layout of 740c913. Run it alone: it needs about
36 GB.

Not run
-------

- ``signoff run --release`` at the top. The engine's release run passed afterwards (``dfe_engine_release_2``). A release compares its figures with the record, so it needs a
  recorded whole run first (``--release --record`` together is refused with "CI and releases compare figures
  with the record; write it in a run of your own"), and one whole run at a time left no room for the releases.
- A single ``make signoff`` over both levels at one commit, as described above.
- The kit's extra DRC rules on the final top.
