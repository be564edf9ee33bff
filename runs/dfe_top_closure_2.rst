Top on the engine's sign-off models, with hold repaired on routed wires
=======================================================================

The top was rebuilt from synthesis to GDS in the project's main build folder with
``make finish views LEVEL=dfe_top THREADS=8``, at 5f72105, on the engine layout of release 1.0 (finished DEF
``bb44266e...``). Three changes of the flow went into it:

* The top's stages and its sign-off read the engine through the hand-off models, written on the parasitics of
  the engine's whole sign-off run (8184d7b). Before, they read the views stage's models, which rest on the
  router's extraction and read up to 0.124 ns of slack too much at the engine's outputs (``handoff_views_1``).
  The engine's clock path in the models that the top now reads is 0.09 to 0.12 ns longer at the slow corner
  (``max_clock_tree_path`` 1.606 against 1.516 ns, ``min_clock_tree_path`` 1.436 against 1.315 ns at the
  smallest slew).
* The ECO stage repairs hold on the extracted routed wires, with the capacitance scaled by 1.12 at the slow
  corner and 0.88 at the fast one as sign-off scales it (22d376f). Before, it repaired setup only, and timed
  the fast corner with the slow corner's capacitance.
* The place stage marks the net of every signal port dont_touch after buffering it (5f72105).

The last change came from the first build at 14073e9, whose sign-off timing check failed one item::

    FAIL  electrical   18 of 19 items passed, 354 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_fe_n

The DEF of each stage showed the cause. After placement ``rst_fe_n`` drove two buffers, and the clock stage's
setup repair took one out and joined the port to ``u_sample_ingest.u_fe_alive_sync.meta``, the first stage
of a synchronizer. With the port nets kept, the clock stage's DEF has ``rst_fe_n`` driving one buffer, and
sign-off's electrical check passes.

Hold
----

The route stage repairs hold to 0.10 ns on the global routes. Detailed routing, and the clock trunks routed
again on via stacks after it, move the loads and the clock arrivals. Timed as the ECO stage now times it, the
routed top of d3927e3 (``dfe_top_fix_1``) read +0.043 ns at the fast corner where sign-off read +0.051 ns; with
the slow capacitance at the fast corner too, as the ECO stage timed it before, it read +0.065 ns. On that top,
release 1.0's path (``u_reg_bank.command_addr[7]`` to the ``SCD`` pin of
``u_burst_sequencer.g_word[1].read_ptr[3]``) no longer sets the margin, so the figures below are the worst
hold of each scene on this build's placement, before and after the ECO's repair (``build/dfe_top/eco/hold.txt``):

=============  =========  =====================  ====================
Scene          Routed     After setup repair     After hold repair
=============  =========  =====================  ====================
func, slow     +0.185 ns  +0.185 ns              +0.335 ns
func, fast     +0.038 ns  +0.038 ns              +0.115 ns
shift, slow    +0.185 ns  +0.185 ns              +0.295 ns
shift, fast    +0.038 ns  +0.038 ns              +0.131 ns
=============  =========  =====================  ====================

The repair found 78 ends under the margin, inserted 3,202 hold buffers and resized 234 cells. The ECO then
routed 5,598 nets again, with no router DRC violation and no antenna violation. Sign-off's slack check on the
finished layout (``signoff run signoff/dfe_top.toml --only slack,electrical``) gives::

    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        45 of 45 items passed, 323 s
    figures: period_ns=7.3 setup_slack_ns=0.25747 hold_slack_ns=0.098909

The worst hold end is ``g_buffer[0].u_burst_buffer.write_pointer[9]``, from
``u_sample_ingest.g_channel[5].count[14]``, at +0.099 ns in both modes at the fast corner. The flow read
+0.115 ns there before the ECO's own routing, 16 ps more than sign-off.

Project checks
--------------

The project's checks ran on this layout, the flat ones with the parasitics of the slack check above and the
engine's sign-off outputs of ``signoff_clean_2``:

======================================  =========================================  ==========================
Check                                   5f72105                                    d3927e3 (``dfe_top_fix_1``)
======================================  =========================================  ==========================
flat timing, hold                       +0.221 ns slow, +0.081 ns fast             +0.109, +0.051 ns
flat timing, setup                      0 (latch ends) slow, +1.845 ns fast        0, +1.847 ns
core clock insertion, slow and fast     3.585 ns, 1.503 ns                         3.157, 1.325 ns
core clock skew, slow and fast          0.401 ns, 0.215 ns                         0.562, 0.225 ns
clock layers, padding, free tracks      0, 0, 0                                    0, 0, 0
routed floorplan targets                pass                                       pass
scan shift                              8 chains, 4,502 to 4,505 cycles            4,502 to 4,505
four-state                              10,520 samples, 0 unknown                  0 unknown
======================================  =========================================  ==========================

Insertion rose by 0.43 ns at the slow corner. The top's ``clk_core`` tree is now 8 to 21 buffer levels deep,
against 5 to 15 in release 1.0, and its latency at the clock stage runs from 1.57 to 3.26 ns, against 1.05 to
2.64 ns. The latest sink is ``u_ingress_estimator.g_seed[3].buffer[482]`` (3.585 ns) and the earliest the
clock pin of engine 1's context SRAM (3.184 ns). In the d3927e3 build the latest sinks were the symbol merge
FIFO's entries (3.157 ns) and the earliest the ingress estimator's SRAM (2.595 ns), which set its skew of
0.562 ns. In both builds the latest sinks sit behind clock gates of their own (``g_entry[k].u_gate`` of the
merge FIFO, ``g_seed[k].u_shift_gate`` of the estimator's seed buffers) and the earliest is an SRAM's clock
pin, two kinds of branch that the tree builder balances apart from the plain registers. Where they land
follows the placement, which is why the skew moved between builds of the same RTL.

The clock stage's warning that the minimum output delay of ``scan_out`` lies over the maximum was reproduced
on this build's placement, in a script that builds the tree and reads the constraints again. It appears at
the first reading behind the tree, not at a second reading in the same session, and not at a reading behind
the tree in a fresh session (design specification, Build warnings).

Not run here: the whole sign-off, which the release build runs. This record's figures come from the main
build and the checks above.
