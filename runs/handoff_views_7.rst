Hand-off views of release 1.3
=============================

Run ``handoff_views_7`` was ``make handoff`` and then ``make handoff-check`` at 8 threads on the build of run
``signoff_clean_10`` at b18e552, after the release runs of both levels. ``make handoff`` passed in 119 s and
``make handoff-check`` failed after 903 s, on the engine's timing models alone.

The gathering wrote 30 files into ``build/handoff`` with their manifest. The engine's hand-off models were
written again from the parasitics of the engine's release run, and the slow model has the sha256 that the top's
synthesis stamp recorded (``5c489186...``), so the views handed off are the ones the top was built and signed off
with. The spare lists came from the finished DEF files::

    spares: engine: 414 cells, 4590.4 um2, leakage 0.0652 uW
    spares: top's own: 1116 cells, 12374.2 um2, leakage 0.1757 uW
    spares: block, with four engines: 2772 cells, 30735.9 um2, leakage 0.4365 uW

The three rule reports of each level count 0 violations, and the abstract checks passed (engine abstract
against its layout, top abstract against its layout, top abstract). The engine's timing models against flat
timing at its boundary failed:

.. code-block:: text

    largest difference of one pin: -0.0174 ns, shift/typ u_engine3/sym_data[22] setup (model 4.603 against 4.6204 ns)
    largest optimism of one pin: +0.0125 ns, func/slow u_engine3/sym_data[22] hold (model 1.4437 against 1.4312 ns)
    optimistic pin and check violations: 8
    result: FAIL

==========  ==========================================  ==========================
Scene       Model slack minus flat slack, over pins     Optimistic beyond 10 ps
==========  ==========================================  ==========================
func/slow   -0.0174 to +0.0125 ns                       4 (hold at ``sym_data[22]``)
func/fast   -0.0053 to +0.0041 ns                       0
func/typ    -0.0108 to +0.0071 ns                       0
shift/slow  -0.0174 to +0.0125 ns                       4 (hold at ``sym_data[22]``)
shift/fast  -0.0053 to +0.0041 ns                       0
shift/typ   -0.0108 to +0.0072 ns                       0
==========  ==========================================  ==========================

The eight optimistic checks are one output, ``sym_data[22]``, on all four engines at the slow corner in both
modes, 10.1 to 12.5 ps beyond flat timing, where flat timing gives those paths 0.83 to 1.43 ns of hold slack.
Since every placement shows it, the difference lies in the engine's model of that output's earliest path, not
in the top's wiring. At the fast corner, where hold binds, no pin differs by more than 5.3 ps. The models of
``handoff_views_6`` (e556745) were up to 16.9 ps optimistic at 193 checks; the cause of the remaining
difference at ``sym_data[22]`` was not traced, and the check stays failed for this build.
