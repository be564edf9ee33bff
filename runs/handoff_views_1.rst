Hand-off views and their checks
===============================

``make handoff`` built both levels to their views and rule reports and gathered 28 files in
``build/handoff/`` with a manifest (last at c2ccf22), and ``make handoff-check`` ran the view checks on
them. The layouts
were those of the engine of ``dfe_engine_signoff_3`` (rebuilt byte for byte at 5e17d21) and of the top
built at 5e17d21 (``dfe_top_closure_1``), in a build folder of their own. The timing checks read the
sign-off outputs of those layouts (``final.v`` and the parasitics of each corner). Every stage up to the
finished layouts was reused, and only the views, the GDS streams and the rules ran again.

Top abstract
------------

The top's LEF abstract was written with the engine's treatment: Metal1 to Metal3 closed over the whole box
above a band of 10 um along the south edge, and the notch obstructed on every layer up to TopMetal1 inside
a rectangular ``SIZE``. The new check of the top abstract (``scripts/handoff/top_lef.tcl``) on the
abstract written at 5e17d21::

    outline: none (the SIZE box); the quarter must then hold no shape
    violation: shape in the notch: Metal3 0.0 10.0 5652.48 2826.24
    violation: shape in the notch: TopMetal1 2826.24 1413.12 5652.48 2826.24
    violation: sym_data[0] blocked toward the notch by Metal3 0.0 10.0 5652.48 2826.24
    shapes in the notch: 6 of 456610
    top abstract violations: 40

``flow/lib/views.tcl`` now finds the boxes that the layout obstructs on every layer from Metal1 to
TopMetal1, which lie outside the block (the top's notch), and takes their obstructions out before the
abstract is written. It gives the abstract an outline polygon on the ``OVERLAP`` layer without them, and it
closes Metal1 to Metal3 over the outline but for a band of 10 um along each edge that holds pins on those
layers: the west edge (``smp_``), the south edge and the notch's west-facing edge (``sym_``). On the new
abstract::

    outline: OVERLAP polygon of 6 corners
    shapes in the notch: 0 of 462045
    shapes on TopMetal2: 0
    sym_ pins: 34, their east ends 0.300 to 0.300 um west of the notch's line
    top abstract violations: 0

OpenROAD's LEF reader took both abstracts after the kit's technology LEF without a warning
(``dfe_top: 5652480 x 2826240, 252 pins, 461507 obstructions, 2 on OVERLAP``). The soft-symbol pins still
stand 0.3 um inside the notch's line, which the routed floorplan target fails (``dfe_top_closure_1``). The
abstract check judges that they can be reached from the notch on their layer, not that they touch it.

The engine takes the same code. Its views ran again because ``views.tcl`` changed, and the seven views that
the top's stages hash came out byte-identical:

==================================  ====================================================================
Engine view                         sha256 before and after
==================================  ====================================================================
``dfe_engine.lef``                  95b8961edf507bc9d18d548634b514dc0072bf2439db4b066ffed07ba1876bea
``dfe_engine_slow_1p08V_125C.lib``  d48387b529ab0ee71b4465331f795d75941a8a93a81aa30c286602612b9a0d5c
``dfe_engine_typ_1p20V_25C.lib``    d1c336ced442f8f9f3e6aef2333b2792732fed0a0711563739dfa69ca72f187c
``dfe_engine_fast_1p32V_m40C.lib``  1bdc4b63e426fb0dd3eb0c250c7d46a1814c0acfccb3135f4015002de54aeb6a
``dfe_engine.v``                    fa6121daa39c0c1095181a97527e94cd0c9a23c974f5cba1d97e09fe3bc9dd01
``dfe_engine.spef``                 05b50ede7ee9980995c0bada2cc33cd4a421a444c482f11bea6b3ffb370f8fa3
``dfe_engine.sdc``                  fa0de07874b897a2532b4da5165ea7edf4a2713a01647f1ad5df45039876cde6
==================================  ====================================================================

The top's stages therefore stayed up to date. At c2ccf22, where only a comment of ``views.tcl`` changed,
the views of both levels ran again and all 28 gathered files came out byte-identical to those of 5e3a441.
The views now also include a netlist with supply pins and the
SDC of mode ``shift`` at each level (``dfe_engine_supply.v``, ``dfe_engine_shift.sdc`` and the top's).

Gathering and rules
-------------------

``make handoff`` took 2 min 48 s with every stage reused, 2 min 36 s when run again, and 6 min 6 s with
the views of both levels written again. Each rule ran afresh on the finished DEF of its
level, and ``gather.sh`` copied the reports unchanged and took their counts into the manifest:

============  ============  ============  ============
Level         Clock layers  Padding       Free tracks
============  ============  ============  ============
engine        0             0             0
top           0             0             0
============  ============  ============  ============

Two lines of ``manifest.tsv`` (file, level, view, corner or mode, sha256 shortened here, commit, run)::

    dfe_engine/dfe_engine.lef  dfe_engine  lef  -  95b8961e...  c2ccf229d749  views of dfe_engine (stamp 5a20638c319a), 2026-12-24 17:39 UTC
    dfe_top/rules/free_tracks.rpt  dfe_top  rule report  0 violations, PASS  ...  c2ccf229d749  rule check on build/dfe_top/finish/finish.def, 2026-12-24 17:45 UTC

The top's GDS was streamed again with the engine's GDS merged in (``stream: merged
.../dfe_engine/finish/finish.gds``, 348 cells). The whole block's netlist, the top's with the engine's,
linked in ``sta`` without a black box (4 engines, 780,675 instances).

Engine abstract
---------------

``scripts/handoff/engine_lef.tcl`` holds the engine abstract to the engine's finished DEF and to the
placements in the top's finished DEF::

    pins: 224 in the abstract, 224 in the layout
    signal pin shapes on the south Metal4: 1
    signal pin shapes on the south Metal2: 221
    Metal4 shapes in the abstract: 48888; reserved tracks blocked: 0
    ok: u_engine2 at (2837.760, 32.640) FS
    abstract violations: 0

The same script holds the top's abstract to the top's finished DEF, with the context SRAMs of the placed
engines taken from the engine's DEF and exempt like the hub's nine::

    pins: 252 in the abstract, 252 in the layout
    signal pin shapes on the notch Metal3: 34
    SRAM u_engine2/u_context.u_sram.u_macro exempt from (3137.280, 42.380) to (3921.760, 161.160)
    Metal4 shapes in the abstract: 314632; reserved tracks blocked: 0
    abstract violations: 0

Without those four exemptions it counted 4,280 blocked tracks, and a count of the same shapes by outline
placed every one of them inside an engine's SRAM.

Engine timing model against flat timing
----------------------------------------

``scripts/handoff/boundary_timing.tcl`` timed the top once with the engine's hand-off Liberty and once flat
with both netlists and the engine's parasitics under each instance, as the flat timing check does, in both
modes at the slow and fast corners, with the 5% derate and the top's port paths cut. It reads the slack of
every engine pin (884 over the four engines): at the model's pin, and flat at the leaf pins beyond the
boundary. Clock pessimism removal is off in both views, so that a path search through a pin gives the same
figure, which each run shows on six pins. The eight runs took about 7 minutes, three at a time.
``compare_boundary.tcl`` then pairs the pins. Model slack less
flat slack, over the four engines and every functional port:

==========  ======================  ======================  ======================  ======================
Scene       Into the engine, setup  Into the engine, hold   Out of it, setup        Out of it, hold
==========  ======================  ======================  ======================  ======================
func slow   -0.098 to +0.037 ns     +0.002 to +0.108 ns     +0.100 to +0.124 ns     -0.113 to -0.094 ns
func fast   -0.048 to -0.018 ns     +0.019 to +0.043 ns     +0.013 to +0.024 ns     -0.022 to -0.012 ns
==========  ======================  ======================  ======================  ======================

Mode ``shift`` gives the same figures on these ports. The model is optimistic for setup out of the engine
and for hold into it, by up to 0.124 ns (``sym_data[21]`` of engine 2, setup, slow corner). The check
fails on 3,358 pin checks that are optimistic by more than 1 ps::

    largest optimism of one pin: +0.1240 ns, shift/slow u_engine2/sym_data[21] setup (model 36.7229 against 36.5989 ns)
    optimistic pin and check violations: 3358
    result: FAIL

The cause is the parasitics. The timing model is written from the flow's own extraction, and flat timing
reads the sign-off extraction, whose SPEF gives its capacitance in units of 1.12 pF (``*C_UNIT 1.12 PF``,
against ``*C_UNIT 1 PF``) and which sets via resistances of its own. The engine's internal delays are
therefore about 5% longer flat. On ``sym_data[28]`` of engine 0 (func, slow) the clock pin to the output
takes 2.094 ns in the model and 2.198 ns flat, through the engine's clock tree and the port register::

    model  0.0533  0.0021  1.1449 ^ u_engine0/clk_core (dfe_engine)
    model  0.0706  2.0939  3.2388 ^ u_engine0/sym_data[28] (dfe_engine)
    flat   0.0545  0.0060  1.1487 ^ u_engine0/clkbuf_0_clk_core/A (sg13g2_buf_16)
    flat   0.0730  0.1741  3.3465 ^ u_engine0/output6276/X (sg13g2_buf_1)

A later internal clock makes the outputs later (setup out of the engine worse flat) and the capture of the
inputs later (hold into it worse flat). Two trials in a scratch folder showed the cause. Flat timing with the
flow's engine SPEF under each instance (func, slow corner only) agreed with the model within 0.014 ns on
every port but ``mem_wdata`` (up to 0.058 ns). Timing models written by ``views.tcl`` from the
sign-off SPEF of each corner in place of its own extraction agreed with flat timing within 0.011 ns in
every scene, the largest optimism being 0.006 ns (``mem_rdata[12]`` hold), where the check still counts
2,661 pin checks over 1 ps.

The proposed fix is to write the engine's timing model and SPEF from parasitics extracted as sign-off
extracts them, or from sign-off's own SPEF. It changes every engine view that the top's stages hash, so it
was not applied, and the check stays failed. The residual of up to 6 ps after that fix is not explained.

The setup of the 56 scan pins whose loads reach a lockup latch (``scan_in`` of every engine and
``scan_out`` of engines 0 to 2) is listed but not compared. Flat timing gives the margin to the latch's
opening edge and the model to its closing edge, so they differ by about half a period (+2.11 to +3.44 ns in
``func``, +19.07 to +19.79 ns in ``shift``). Their hold is compared with the rest.

Cases
-----

``make handoff-cases`` ran each check on its good and bad inputs in ``tests/cases/handoff``: 18 passed, 0
failed. The bad cases are an engine pin on another layer, a missing engine pin, a Metal4 obstruction on a
reserved track, an engine placed FN and one off the grid, a top obstruction over a block's SRAM judged
without the block's DEF, a shape in the notch, an obstruction between a
``sym_`` pin and the notch, a shape on TopMetal2, a ``sym_`` pin on the south edge, an outline that takes in
the notch, a model 50 ps optimistic, a check that only flat timing makes, and a gathering with every view
missing.

Not run
-------

DRC and LVS of the newly streamed GDS files, IR drop and a whole sign-off were not run. The top's abstract
was not used by any chip-level placer or router. The check of the top abstract does not judge how far the
``sym_`` pins stand inside the notch's line. The boundary comparison reads the sign-off outputs of the same
layouts, not a sign-off of the views themselves.
