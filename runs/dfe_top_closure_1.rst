Top clock layers, setup margin and antennas
===========================================

The top was routed again by make from its clock tree stage, with the changes below, and its finished
layout (flow scripts as at 5e17d21) was judged by ``signoff run --only`` on the groups that a layout change
moves, and by the project's own checks. DRC of the new merged GDS and a whole sign-off were not run on
this layout. The engine's route stage ran again with the changed clock access script and gave a
byte-identical database (``route.odb``, ``finish.def`` and the LEF view have the same MD5 sums as before),
so the engine's clock layer rule stays 0 and its sign-off run ``dfe_engine_signoff_3`` still applies.

Clock layer rule
----------------

The routed top of ``dfe_top_signoff_2`` (905cbce) left 14 clock wire pieces below Metal4. They fell into
three causes:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Nets
     - Pieces
     - Cause
   * - ``clknet_leaf_0`` to ``_3_clk_core``, the four nets into the engines' ``clk_core`` pins
     - 11
     - Each net had a diode beside the engine pin, added like the diodes of every engine input. The diode's
       pin takes no Via1 on the Metal4 track grid in either orientation, so the router joined it to the leaf
       buffer's pin on Metal3 (and Metal2), and the stacking step, which follows single chains, left the fork.
   * - ``_01018_`` and ``clknet_leaf_15_clk_fe``, both pins of one ``sg13g2_slgcp_1``
     - 2
     - The gate sat between the buffer that feeds it and the buffer it feeds, both fixed, with both its
       pins on reserved tracks. The alignment's reach (3 to 15 sites) ended before either fixed neighbour.
   * - ``_01179_``, a merge FIFO gate's output
     - 1
     - A stack was found, but a Metal3 spacing fault with ``sym_data[6]`` took it back three times, since
       only the first three passes routed the neighbours around a stack.

Fixes, in ``flow/lib/clock_access.tcl`` and ``flow/dfe_top/route.tcl`` (19fab5d):

* The engines' clock inputs get no diode. The leaf buffer stands beside the pin and joins it by its via
  stack and Metal4, the pin's layer, so the buffer's drain reaches the engine's gate as soon as any top
  metal does. Without the diode the nets no longer counted as trunks (the engine's timing model is a
  sequential cell), so a net into a hardened block other than the kit's memories is now a trunk by itself.
* The one driver of such a net is placed so that its own stack stands on the block pin's Metal4 track
  (four drivers moved), and the trunk runs straight along that track into the pin. Before this, the router
  reached the engine pins from below on Metal2 and Metal3 (8 pieces in the intermediate run).
* Two more alignment rounds reach 31 and 63 sites, past fixed neighbours (the gate above moved in round 5).
* Six passes, not three, route the neighbours around a new stack before stacks are taken back.
* The stacks' long Metal4 runs left one antenna fault (``clknet_2_1_0__01056_``, Metal4 cumulative ratio
  219 against 200), which the earlier repair does not touch on wires written by script. A bridge by
  ``repair_antennas -jumper_only`` cleared it and keeps the trunk on Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 905cbce
     - First rebuild (no diode, gate reach, passes)
     - Final (drivers on pin tracks, bridge)
   * - clock layer rule, pieces
     - 14
     - 8 (engine clock nets, Metal2 and Metal3)
     - 0
   * - padding rule, free track rule
     - 0, 0
     - 0, 0
     - 0, 0
   * - router DRC after route, ECO and finish
     - 0
     - 0
     - 0
   * - the router's antenna check
     - not recorded
     - 1 net
     - 0

Setup margin
------------

Sign-off gave the top +0.002 ns of setup at the slow corner in ``dfe_top_signoff_2``. The 20 worst setup
paths of ``func`` at the slow corner were all inside the burst sequencer (class hub): a 16-bit event
counter from ``service[1]`` (+0.002 ns), the verdict registers from ``turn_copy[1]`` (+0.035, +0.039 ns), and
the entry table and ``issued_remaining`` from ``issue_turn[0]`` (+0.105 ns onward). Their start and end cells
lie 190 to 570 um apart. The worst path ran 6.5 ns of logic, 1.7 ns of it in drive-1 gates on 38 to 58 fF of
routed wire (``_43359_`` nand2_1 at 58 fF, 0.64 ns) and a chain of three drive-1 repeaters. In ``shift``
the 20 worst are 19 port paths from ``rst_core_n`` to clock gate enables (+1.65 ns onward) and one into
``u_engine3/rst_core_n``. No path of either list rests on latch borrowing, crosses clocks or starts at an
SRAM.

The top's ECO stage now repairs setup on the extracted wires with a 0.15 ns margin and legalizes only new
and resized cells (5793b10). On the first rebuild it took the flow's worst slack from +0.010 to +0.188 ns by
upsizing 7 cells. On the final rebuild the route stage itself left +0.437 ns, because the clock cells' new
places changed the repairs before it, and the ECO found nothing under its margin. The margin, not the
route stage's result, is what holds setup: a rebuild that lands under 0.15 ns on the flow's extraction
is repaired before finish, and sign-off read within 10 ps of that extraction on these runs.

Results
-------

``signoff run signoff/dfe_top.toml --only slack,electrical,antenna,routing,lvs,placement,clocks,sdc,constrained,
exceptions,corners,parasitics,equiv,crossings,structure -j 8`` on the final layout (run ``dfe_top_checks_1``)::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  crossings    9 of 9 items passed, 246 s
    PASS  electrical   19 of 19 items passed, 284 s
    PASS  slack        45 of 45 items passed, 292 s
    PASS  clocks       16 of 16 items passed, 681 s
    PASS  exceptions   3 of 3 items passed, 675 s
    PASS  constrained  19 of 19 items passed, 682 s
    PASS  sdc          24 of 24 items passed, 687 s
    PASS  routing      6 of 6 items passed, 845 s
    ERROR lvs          12 of 13 items passed, 1495 s
            error inside/dfe_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    figures: ... period_ns=7.3 setup_slack_ns=0.39473 hold_slack_ns=0.059013 timed_endpoints=82011 ...
    SIGNOFF FAIL dfe_top (not signed off): 14 passed; failed: lvs; not run: ...

The top's LVS compared every pin of the top, and failed only on the engine as a macro. The engine's GDS
was streamed again by make when its route stage reran, with the same layout but a new time stamp in the
file, so the engine report that the top's configuration names (``dfe_engine_signoff_3``) no longer covers
that file. The engine's release run ``dfe_engine_release_1`` passed DRC and LVS on the new file.

LVS ran again on the same layout, with a copy of the top's configuration (kept in the build folder, not
committed) that names the engine's release report in place of ``dfe_engine_signoff_3``::

    PASS  lvs          12 of 12 items passed, 1589 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The stream step writes a time stamp into each GDS, so a rebuild that leaves the layout unchanged still
breaks the link to an earlier sign-off report. A whole ``make signoff`` signs the engine off first and is
not affected.

The project's checks on the same outputs (``make flat-timing clock-insertion scan-shift four-state
floorplan-targets-routed rules`` with the run's netlist and parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - 905cbce
     - 5e17d21
   * - flat timing, hold, slow and fast
     - +0.098, +0.052 ns
     - +0.140, +0.061 ns
   * - core clock insertion, slow and fast
     - 2.98, 1.25 ns
     - 2.953, 1.249 ns
   * - core clock skew, slow and fast
     - 0.476, 0.211 ns
     - 0.445, 0.229 ns
   * - scan shift, four-state
     - pass, pass
     - pass (8 chains of 1,790 to 1,793 flops), pass (10,520 samples, 0 unknown)
   * - clock layers, padding, free tracks
     - 14, 0, 0
     - 0, 0, 0
   * - routed floorplan targets
     - not run
     - fails on pin sides

The routed floorplan target fails on the soft-symbol pins: ``flow/dfe_top/floorplan.tcl`` places each
``sym_`` pin on Metal3 0.3 um inside the notch's line, clear of the notch blockage, and the target wants
the pin's east end on the line (``sym_data[0] at (2824.940 1436.540) not notch`` and 33 more). The same
placement stands since 57064a5, so the layout of 905cbce, which was not checked against this target,
places its pins the same way. Moving the pins onto the line needs
the notch blockage to stop at the pins' edge and a rebuild from the floorplan. The top's LEF abstract has
the matching fault: it closes Metal1 to Metal3 over the whole box and the notch on every layer, so the
abstract has no free notch for the FEC decoder. Neither was changed in this run.

Not run on this layout: DRC of the merged GDS (it passed with the kit's extra rules on 905cbce), power,
IR, coverage, mutants, gatesim and the other groups of a whole run.

Worst setup paths
-----------------

.. list-table:: Mode func, slow corner, run dfe_top_signoff_2 at 905cbce
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Class
     - Distance (um)
   * - 0.002
     - ``u_burst_sequencer.service[1]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.ev_drop_count[15]$_DFF_PP0_/D``
     - hub
     - 368
   * - 0.035
     - ``u_burst_sequencer.turn_copy[1]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.verdict_overlap$_DFFE_PP0P_/D``
     - hub
     - 567
   * - 0.039
     - ``u_burst_sequencer.turn_copy[1]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.verdict_accept$_DFFE_PP0P_/D``
     - hub
     - 540
   * - 0.086
     - ``u_burst_sequencer.entries[20]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_plan[1].u_plan_gate.u_cell/GATE``
     - hub
     - 476
   * - 0.105
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[8]$_DFFE_PP0P_/D``
     - hub
     - 272
   * - 0.119
     - ``u_burst_sequencer.turn_copy[1]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.verdict_full$_DFFE_PP0P_/D``
     - hub
     - 563
   * - 0.127
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[10]$_DFFE_PP0P_/D``
     - hub
     - 271
   * - 0.132
     - ``u_burst_sequencer.service[1]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.ev_drop_count[14]$_DFF_PP0_/D``
     - hub
     - 381
   * - 0.137
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[9]$_DFFE_PP0P_/D``
     - hub
     - 273
   * - 0.142
     - ``u_burst_sequencer.service[1]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_store[5].g_slot[0].u_slot_gate.u_cell/GATE``
     - hub
     - 469
   * - 0.149
     - ``u_burst_sequencer.entries[20]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.buf_read_addr[0]$_DFFE_PP0P_/D``
     - hub
     - 695
   * - 0.152
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[7]$_DFF_PP0_/D``
     - hub
     - 183
   * - 0.153
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[49]$_DFF_PP0_/D``
     - hub
     - 183
   * - 0.159
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[152]$_DFF_PP0_/D``
     - hub
     - 200
   * - 0.160
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[64]$_DFF_PP0_/D``
     - hub
     - 193
   * - 0.161
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[110]$_DFF_PP0_/D``
     - hub
     - 211
   * - 0.164
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[88]$_DFF_PP0_/D``
     - hub
     - 244
   * - 0.170
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[25]$_DFF_PP0_/D``
     - hub
     - 211
   * - 0.173
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[28]$_DFF_PP0_/D``
     - hub
     - 169
   * - 0.175
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[130]$_DFF_PP0_/D``
     - hub
     - 230


.. list-table:: Mode func, slow corner, layout built at 5e17d21 (run dfe_top_checks_1)
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Class
     - Distance (um)
   * - 0.395
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.result_before_start[1]$_DFF_PP0_/D``
     - hub
     - 696
   * - 0.442
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.result_end_passed[1]$_DFF_PP0_/D``
     - hub
     - 554
   * - 0.520
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[66]$_DFF_PP0_/D``
     - hub
     - 189
   * - 0.521
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.result_past_start[1]$_DFF_PP0_/D``
     - hub
     - 686
   * - 0.529
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[11]$_DFFE_PP0P_/D``
     - hub
     - 263
   * - 0.534
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[7]$_DFFE_PP0P_/D``
     - hub
     - 253
   * - 0.538
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.plan_ready[4]$_DFFE_PP0P_/D``
     - hub
     - 431
   * - 0.538
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.plan_ready[5]$_DFFE_PP0P_/D``
     - hub
     - 420
   * - 0.539
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.entries[14]$_DFF_PP0_/D``
     - hub
     - 282
   * - 0.542
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.plan_ready[6]$_DFFE_PP0P_/D``
     - hub
     - 423
   * - 0.547
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[9]$_DFFE_PP0P_/D``
     - hub
     - 273
   * - 0.549
     - ``u_burst_sequencer.issue_turn[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.issued_remaining[10]$_DFFE_PP0P_/D``
     - hub
     - 272
   * - 0.555
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_plan[6].size[4]$_DFF_PP0_/D``
     - hub
     - 412
   * - 0.555
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.plan_ready[7]$_DFFE_PP0P_/D``
     - hub
     - 441
   * - 0.556
     - ``u_burst_sequencer.turn_copy[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_plan[3].size[2]$_DFF_PP0_/D``
     - hub
     - 349
   * - 0.558
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_plan[4].size[4]$_DFF_PP0_/D``
     - hub
     - 434
   * - 0.565
     - ``u_burst_sequencer.entries[20]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.buf_read_addr[6]$_DFFE_PP0P_/D``
     - hub
     - 720
   * - 0.566
     - ``u_burst_sequencer.entries[20]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.buf_read_addr[0]$_DFFE_PP0P_/D``
     - hub
     - 695
   * - 0.567
     - ``u_burst_sequencer.turn_copy[0]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_plan[2].size[2]$_DFF_PP0_/D``
     - hub
     - 372
   * - 0.571
     - ``u_burst_sequencer.turn_copy[2]$_DFF_PP0_/Q``
     - ``u_burst_sequencer.g_plan[7].size[4]$_DFF_PP0_/D``
     - hub
     - 421


.. list-table:: Mode shift, slow corner, layout built at 5e17d21 (run dfe_top_checks_1)
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Class
     - Distance (um)
   * - 1.421
     - ``rst_core_n``
     - ``antenna_engine_1051/A``
     - port
     - -
   * - 2.093
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[1].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.117
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[11].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.136
     - ``rst_core_n``
     - ``u_engine3/rst_core_n``
     - spine to engine
     - -
   * - 2.139
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[0].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.156
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[5].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.176
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[2].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.189
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[4].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.223
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[5].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.225
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[10].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.414
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[3].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.482
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[8].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.522
     - ``rst_core_n``
     - ``antenna_engine_663/A``
     - port
     - -
   * - 2.535
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[9].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.632
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[4].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.654
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[1].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.733
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[14].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.744
     - ``rst_core_n``
     - ``u_reg_bank.g_drop[14].u_gate.u_cell/GATE``
     - port
     - -
   * - 2.772
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[7].u_position_gate.u_cell/GATE``
     - port
     - -
   * - 2.776
     - ``rst_core_n``
     - ``u_burst_sequencer.g_word[15].u_position_gate.u_cell/GATE``
     - port
     - -


The tables are written by ``scripts/report/worst_paths.py`` from the sign-off timer's ``sta.tsv`` and the
finished DEF.
