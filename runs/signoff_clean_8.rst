Clean run of be08366: the top misses setup at a scan output
==============================================================

Run ``signoff_clean_8`` was the first ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of the flow after release 1.2,
in a fresh clone of be08366 with an empty build folder. It stopped with exit code 2 after 5,237 s. The
engine passed (``SIGNOFF PASS dfe_engine: 29 passed``) and every project check of the engine passed. The top
failed its slack check at the slow corner in mode ``func``, and with it the project's flat timing::

    FAIL  slack        43 of 45 items passed, 392 s
            fail setup/func/slow_1p08V_125C: -0.023638 ns (at least 0), u_burst_sequencer.turn_copy[1]$_DFF_PP0_/Q
                 to u_burst_sequencer.plan_ready[1]$_DFFE_PP0P_/D; 2 of 30122 endpoints miss, by 0.03494 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.41685 ns (at least 0), u_engine3/scan_out[2] to scan_out[2];
                 1 of 75 endpoints miss, by 0.4168 ns in all
    SIGNOFF FAIL dfe_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Every other check of the top passed, hold among them (+0.146 ns), and so did the three rules. The core clock
skew through the hierarchy was 0.430 ns at the slow corner and 0.214 ns at the fast one, the insertion 2.764
and 1.192 ns, and flat timing's hold +0.355 and +0.134 ns.

Diagnosis
---------

The scan chains end in engine 3, and ``scan_out[2]`` left its pin 3.51 ns after the engine's clock pin, by the
engine's hand-off model, then crossed about 3.6 mm of wire through twelve inverters to the south edge, against
the 4.0 ns outside budget that the constraints gave the scan outputs in ``func``. The engine's other scan
outputs passed by 0.08 to 0.19 ns, and in release 1.2 the worst passed by 0.43 ns, so these paths had always
been the tightest outputs. The ECO stage's setup repair read -0.670 ns at ``scan_out[2]``, improved it to
-0.586 ns and stopped there, with ten endpoints left short of its 0.15 ns margin, the sequencer path among them
(+0.10 ns on the router's nominal extraction, -0.024 ns at sign-off).

The specification budgets the scan ports in mode ``shift`` only, at 40% of the shift period each way. The
4.0 ns in ``func`` was the project's own choice, taken from the descriptors. Commit a67f7ce gives the scan ports
in ``func`` the same 40% of the period of the clock that they are timed against (2.92 ns outside for the
outputs, 3.906 ns for the inputs). On a copy of this build's engine with the top built again at a67f7ce, the ECO
stage's setup repair then ended at +0.177 ns with no endpoint short of its margin.

A second stop
-------------

A clean run of a67f7ce was started, and the same top built on a copy of this build's engine (whose layout a
clean run reproduces byte for byte) showed one trunk pin of ``clk_fe`` still jogging below Metal4 after the ECO
stage, which the clock layer rule counts. The ECO stage had moved ``clkbuf_leaf_10_clk_fe`` one site either way
in every round, between two places where the stack planner accepted its pin and the router jogged again. That
run was stopped in the engine's sign-off. Commit e556745 keeps the places that a jogging cell has stood on and
never moves it back to one; the same top then ended its ECO stage with no jogging pin, and its three rules at 0.
The flow was built again from e556745 (``signoff_clean_9``).
