Clock layer rule on the routed engine
=====================================

The customer requirements (Manufacturability rules) hold every clock net above
the final buffer level to Metal4 and Metal5. On the routed engine of
``dfe_engine_signoff_2.rst`` the rule counted 640 wire pieces on Metal2 and
Metal3, although the route stage held the 263 trunk nets to Metal4 and Metal5
and routed them first. These runs rebuilt the route and finish stages of that
engine from its clock tree database (the stamps of the shared build match the
scripts of e244ae6) with::

    make finish LEVEL=dfe_engine THREADS=4 ROUTE_SCRIPTS="flow/lib/route.tcl flow/lib/clock_access.tcl"
    make rules LEVEL=dfe_engine ROUTE_SCRIPTS="flow/lib/route.tcl flow/lib/clock_access.tcl"

Cause
-----

Every piece sits where a trunk leaves a clock cell's Metal1 pin for its
Metal4 track. The Via1 of each of the 1,401 trunk pins, read from the routed
database, showed three kinds of access.

- 258 input pins (50 ``sg13g2_buf_2``, 81 ``buf_4``, 122 ``buf_8``, five clock
  gates) hold a Via1 on one Metal2 track only, and in those cells that track
  was a reserved Metal4 track (x = 1.92k). The stack cannot go up there, so
  the router jogs one or two tracks on Metal3. In ``clknet_1_0__f_clk_core``
  the Via1 of ``clkbuf_leaf_1_clk_core`` stands at x = 1032.96 um (track 2152)::

      NEW Metal1 ( 1032960 674520 ) Via1_XY
      NEW Metal3 ( 1032480 674520 ) ( 1032960 * )
      NEW Metal3 ( 1032480 674520 ) Via3_XY

- On output pins the router centres Via1 in a narrow bar of the pin and
  steps to the track on Metal2 or Metal3, even where the pin holds a Via1 on
  a free track elsewhere. The ``buf_8`` pin X has bars 0.26 um wide, so its
  Via1 lands 0.085 um beside the track::

      NEW Metal1 ( 909205 486780 ) Via1_YY
      NEW Metal2 ( 909120 486780 ) ( 909205 * )

  The clock gates' pin CLK (0.305 by 0.44 um) takes a Via1 on its track only
  between two Metal3 tracks, and the router moves down one track on Metal2.
- The clock port ``clk_core`` is a Metal2 pin at x = 668.16 um, a reserved
  track, because the pins stand on a 1.92 um pitch from a multiple of 1.92 um.

Routing the trunks again with Metal4 as the lowest layer removed most Metal2
pieces but not the cause: 497 pieces remained.

Fix
---

The route stage now puts every trunk pin on a plain stack of Via1, Via2 and
Via3 on a free Metal4 track (``flow/lib/clock_access.tcl``, called from
``flow/lib/route.tcl``):

1. Before global routing, the clock port is moved by 0.96 um off its reserved
   track, and each clock cell is moved by at most three sites to where each of
   its trunk pins holds a Via1 on a free track (355 of 1,139 cells). The moved
   cells are fixed and the cells around them legalized; the legalizer moved 5
   of them back, which the next round placed again, and 2 more moved after the
   hold repair.
2. After detailed routing, the trunks are routed again with Metal4 as the
   lowest layer, while short Metal4 obstructions close the tracks beside each
   trunk pin on which no stack fits (3,282). The obstructions are removed
   afterwards.
3. Where the router still jogs below Metal4 (116 pins), the jog is replaced by
   a stack on the track of its Via3, or on the nearest free track of the pin
   that a Metal4 jog reaches without nearing a reserved track, with least-area
   patches on Metal2 and Metal3 as in the router's own stacks. The router's
   DRC check then names the nets that a stack meets (65 violations, 37 nets),
   which are routed again around it; a second pass stacked 6 more pins and
   routed 1 more net again. A stack that a violation still lies near would
   be taken back and its pin given its next place. None was left.

Results
-------

============================================== ================= =================
Figure                                         before            after
============================================== ================= =================
clock layer violations                         640               0
cell padding violations                        0                 0
free track violations                          0                 0
router DRC (route stage, finish stage)         0, 0              0, 0
antenna violations (route stage)               0                 0
antenna jumpers, hold buffers (route stage)    62, 32            57, 34
wire length                                    2,142,326 um      2,144,247 um
setup slack of edge-triggered ends, func slow  +0.410 ns         +0.417 ns
setup TNS, every mode and corner               0                 0
hold slack, slow and fast corner               +0.218, +0.081 ns +0.230, +0.092 ns
sign-off setup slack (latches borrow)          0                 0
sign-off hold slack slow, typ, fast            +0.221, +0.135,   +0.231, +0.140,
                                               +0.056 ns         +0.074 ns
sign-off slack and electrical                  pass              pass
route stage wall time                          53 s              48 s (4 threads)
============================================== ================= =================

The slack rows without "sign-off" come from one script on both finished
databases, with the flow's extraction rules; the sign-off rows from
``signoff run signoff/dfe_engine.toml --only slack,electrical`` on each
finished DEF. The latest register latency (1.60 ns) and the tree's worst skew
pair stayed as they were. The "before" wall time is that of the shared build,
whose thread count its log does not give; detailed routing took 27.6 s of the
48 s, against 15.9 s before.

Tries
-----

============================================================== ==============
Route stage                                                    violations
============================================================== ==============
as before                                                      640
trunks routed again from Metal4                                497
the same, with wires allowed off the tracks                    497
clock cells moved, trunks routed again without closed tracks   207
the same, with the tracks beside the pins closed               151
input and output pins aligned, jogs replaced by stacks         14
clock port moved, cells moved again after the legalizer        8
stacks placed again after the router moved trunks              1
trunks that a stack meets routed again too                     0
============================================================== ==============

Keeping vias inside pins on Metal1 to Metal3 changed nothing (153 with and
without).

Make
----

The stage runs inside the route stage. ``ROUTE_SCRIPTS`` in the Makefile
names only ``flow/lib/route.tcl``, so these runs passed both files; the
Makefile's default and the top's ``ROUTE_SCRIPTS`` in ``flow/dfe_top/config.mk``
need ``flow/lib/clock_access.tcl`` added for make to rerun the stage when it
changes.

The top
-------

The procedures take the level's top routing layer. At the top,
``flow/dfe_top/route.tcl`` would move the ports and cells the same way before
global routing and after the hold repair, and route the trunks again and stack
their pins after its rerouting below TopMetal1, with ``TopMetal1`` as the top
layer (a lower one would route every TopMetal1 net again). On the top's routed
database 909 of 3,629 clock cells have a trunk pin without a free stack track,
the port ``clk_fe`` stands on a reserved track, and the four engines'
``clk_core`` pins do too until the engine's views are written from this
layout. The top has not been run.

Sign-off of the layout
----------------------

``signoff run signoff/dfe_engine.toml --only routing,antenna,drc,lvs`` on the
new DEF and GDS (4 cores, 40 min)::

    PASS  antenna      1 of 1 items passed, 61 s
    PASS  routing      6 of 6 items passed, 274 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  lvs          10 of 10 items passed, 636 s
    PASS  drc          3 of 3 items passed, 2422 s
            note: density was not checked

Not checked
-----------

- The whole sign-off was not run on this layout: bench, equivalence, the scan
  shift, power and IR drop among others. The stage changes placement, wires and
  the route stage's repairs, not the netlist's function.
- The stacks are wires written by script. A later detailed route may move them
  again, and nothing in the route stage counts the rule; ``make rules`` does.
- The port move changes the engine's abstract (``clk_core`` 0.96 um east), and
  the views were not written again. The floorplan could place the pin there in
  the first place.
- The top has not been run with the stage.
