Hand-off views of the clean build of e556745
============================================

Run ``handoff_views_6`` was ``make handoff`` and then ``make handoff-check`` at 8 threads on the build of run
``signoff_clean_9`` (commit e556745, not signed off: the top failed sign-off's constraint check on the scan
port budgets). It was the first gathering with the spare cell lists and the first comparison of the engine's
typical-corner timing model with flat timing. ``make handoff`` passed, and ``make handoff-check`` failed after
1,164 s in all.

The gathering wrote 30 files into ``build/handoff`` with their manifest, among them the two spare lists that
``scripts/handoff/spares.py`` wrote from the finished DEF files::

    spares: engine: 414 cells, 4590.4 um2, leakage 0.0652 uW
    spares: top's own: 1107 cells, 12274.4 um2, leakage 0.1743 uW
    spares: block, with four engines: 2763 cells, 30636.1 um2, leakage 0.4351 uW
    spares: 414 in the engine, 1107 in the top, 4 engine placements, 2763 listed in the top's coordinates

The generator had been seen to stop with exit code 1 on release 1.2's top, which holds no spares ("found 414
engine spares, 0 top spares"). The three rule reports of each level count 0 violations, and the abstract checks
passed (engine abstract against its layout, top abstract against its layout, top abstract). The engine's timing
models against flat timing at its boundary failed:

.. code-block:: text

    largest difference of one pin: -0.0211 ns, shift/typ u_engine3/sym_data[27] setup (model 4.1012 against 4.1223 ns)
    largest optimism of one pin: +0.0169 ns, func/slow u_engine0/sym_data[27] hold (model 1.7787 against 1.7618 ns)
    optimistic pin and check violations: 193
    result: FAIL

==========  ==========================================  ==========================
Scene       Model slack minus flat slack, over pins     Optimistic beyond 10 ps
==========  ==========================================  ==========================
func/slow   -0.0211 to +0.0169 ns                       76 (hold at outputs)
func/fast   -0.0104 to +0.0092 ns                       0
func/typ    -0.0140 to +0.0129 ns                       20 (hold at outputs)
shift/slow  -0.0211 to +0.0169 ns                       77 (hold at outputs)
shift/fast  -0.0104 to +0.0092 ns                       0
shift/typ   -0.0140 to +0.0130 ns                       20 (hold at outputs)
==========  ==========================================  ==========================

Release 1.2's models were at most 7.3 ps optimistic at the slow and fast corners (``handoff_views_5``). Here the
differences at each corner are nearly the same at every pin of a kind, about 7 ps at the fast corner and 10 to
13 ps at the slow one, with inputs and outputs of opposite sign, which points at the engine's clock insertion
in the model against flat timing rather than at single paths. The optimistic checks are hold checks at the
engine's outputs at the slow and typical corners, where the hold slack in flat timing is at least 1.6 ns; at the
fast corner, where hold binds, no pin is optimistic by more than 9.2 ps. The cause was not traced in this
session, and the check stays failed for this build.
