Reset crossings of the register port
====================================

Two places in the top took a reset's asynchronous assertion into a clock domain that keeps running. In
``reg_bank``, ``core_ready`` was the output of a ``sync_reset`` in ``clk_reg`` whose reset was the core reset
synchronizer's output, so it fell at once, between ``clk_reg`` edges. In the same cycle it was data for both
``port_state`` flops, ``request_level``, ``reg_ack`` and the enable of the result gate. Where these flops took
the fall on different sides of an edge, the port could enter ``PORT_ACK`` with ``reg_ack`` low (an access that
is never acknowledged, or lost), or raise ``reg_ack`` while the state went back to ``PORT_ISSUE`` (a write
acknowledged and then performed again after the reset). In the sequencer, ``u_fe_guard`` cleared
``dsc_ready`` asynchronously from ``rst_fe_n`` while ``clk_core`` ran. The sequencer's change (commit 3f07337
on its own branch) repairs the second. This record covers the first and the crossing waiver of both.

Sign-off's crossing check passed both, because one ``reset`` entry covered every path of the three reset pins
and of ``u_core_reset.stage`` with a reason that speaks of the release only.

Fix
---

``core_ready`` is now a ``sync_bit`` of ``rst_core_sync_n`` in ``clk_reg``, reset by the register reset
(aaa3f80). Every flop of the port sees one value of it at each ``clk_reg`` edge. It falls at the second
``clk_reg`` edge after the core reset and rises at the second after the core's release. An answer that
reaches the port before it falls was given before the reset, so ``reg_ack`` can rise at the first two
``clk_reg`` edges after the reset falls and never from the third. This is the count that the interface
specification (Resets, ``rst_core_n`` alone) already gave, and it now also says that every other pending
request is served after the release.

The waiver was split (9c0d6b4). The ``reset`` entry names only the reset synchronizers of each pin's own
domain. The pins' paths into two-flop data synchronizers, and ``u_core_reset.stage`` into
``u_reg_bank.u_core_ready.meta``, are ``synchroniser`` entries, whose structure the check verifies.

Crossing check
--------------

``signoff run CONFIG --only crossings --out build/...`` on the floorplan DEF of ``make synth LEVEL=dfe_top
THREADS=2`` and ``make floorplan LEVEL=dfe_top THREADS=2``. The check asks for
``build/dfe_engine/handoff_models/dfe_engine_slow_1p08V_125C.lib`` and ``build/dfe_top/finish/finish.def``,
which this build does not have. CONFIG is a copy of ``signoff/dfe_top.toml`` in ``build/`` with
``files.def`` set to the floorplan DEF, and the engine's views stand in for its hand-off models.

=====================================  ==================  ===========================================
RTL                                    Waiver              Crossings
=====================================  ==================  ===========================================
a1b2fb1                                single reset entry  PASS, 9 of 9
a1b2fb1                                split entries       FAIL, 9 of 11, 4 crossings unlisted
this change                            split entries       FAIL, 10 of 11, 2 crossings unlisted
this change and the sequencer's        split entries       PASS, 11 of 11
=====================================  ==================  ===========================================

The split entries on the old RTL::

    FAIL  crossings    9 of 11 items passed, 71 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_fe_n (asynchronous) to
            u_burst_sequencer.u_fe_guard.stage[1] (clk_core), u_core_reset.stage[1] (clk_core) to
            u_reg_bank.u_core_ready.stage[1] (clk_reg).

With both changes, ``crossings.tsv`` lists ``u_core_reset.stage[1]`` (``clk_core``) to
``u_reg_bank.u_core_ready.meta`` (``clk_reg``) under the new ``synchroniser`` entry, and the four data
synchronizers of ``rst_core_n`` and ``rst_fe_n`` under the other::

    PASS  crossings    11 of 11 items passed, 89 s

Unit test
---------

``tests/services/run.sh reg_bank`` in Verilator, seed 1. The testbench with the edge sweep is commit 6d09388.

=================================  =============================  ===============================================
Testbench                          RTL a1b2fb1                    This change
=================================  =============================  ===============================================
before the edge sweep              PASS                           FAIL, 86 errors, every one an acknowledge at
                                                                  the first or second edge after the fall
with the edge sweep (6d09388)      FAIL, ``core_ready`` changes   FAIL, 96 errors, none in the edge sweep;
                                   between edges (see below)      ``core_ready`` 1,315 changes, 0 between edges
=================================  =============================  ===============================================

Every error that is left comes from the older core reset trials, which count an access as acknowledged only
where ``reg_ack`` was high when the reset fell, and which fail ``reg_ack`` at any edge after the fall. That is
the rule of the old port, which kept it only where every flop took the fall on the same side of the edge. A
copy of that testbench in ``build/`` that judges these trials by the third edge passes at seeds 1 to 3
on this change and at seed 1 on a1b2fb1. The trials must be brought to that rule in the testbench.

Top-level testbench
-------------------

``tests/run_bench.sh`` in Verilator. On this change 11 of the 12 runs pass. ``reset_fe`` fails on the port
edge monitor of the testbench, which sees the sequencer's asynchronous clear of ``dsc_ready``::

    BENCH FAIL: at 9140.7 ns: clk_core output changed 3.443 ns after a clk_core edge: dsc_ready 0, sym_valid 1,
    sym_data 0c05de4f

With the sequencer's change applied to a copy in ``build/``, all 12 runs pass, and so does ``reset_fe_ready``
(84 descriptors transferred at the port, 84 outcomes). The throughput figure of ``workload`` is 81.92 Msym/s in
both.

Cells
-----

``make synth LEVEL=dfe_top THREADS=2``, with the engine's views as its timing models.

==============  =======  ===========  =====================
Figure          a1b2fb1  this change  with the sequencer's
==============  =======  ===========  =====================
all cells       43,377   43,254       43,064
logic cells     41,442   41,420       41,368
registers       14,338   14,338       14,336
buffers         1,920    1,819        1,681
==============  =======  ===========  =====================

Not checked
-----------

Zero-delay simulation cannot show two flops taking one change on different sides of an edge, so the edge
check of ``core_ready`` stands for that hazard. The fall of ``rst_core_sync_n`` at ``u_core_ready``'s first
stage is not timed, because it starts at an asynchronous clear. The third-edge count assumes that it arrives
within 1 ns of the pin's fall, which no constraint holds it to (the rise is held to the 7.3 ns bound between
``clk_core`` and ``clk_reg``). The crossing check
ran on the floorplan, not on a routed layout, and no other sign-off check was run.
