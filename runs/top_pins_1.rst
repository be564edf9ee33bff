Top pins kept at release 1.2's places
=====================================

In the clean build of e556745 (``signoff_clean_9``) 184 of the top's 250 signal pins lay elsewhere along their
edge than in release 1.2, by up to 399 um. The floorplan stage placed the clock, reset and symbol pins by
formula, but left the other 210 to the pin placer inside their designed edge regions, and the placer orders
them by the netlist's connectivity, so any change of the top's netlist moved them. A chip routed to release
1.2's abstract would then lose its connections.

Fix
---

``scripts/pins/pin_table.py`` reads a placed DEF and writes a ``place_pin`` command with the layer, centre and
size of each pin that matches its patterns. The top floorplan now sources the table ``flow/dfe_top/pins.tcl``
for the sample, register, scan and descriptor pins (210 of them) in place of the pin placer, and stops where a
pin lies outside its designed region.

The table must come from release 1.2's own floorplan. Release 1.2 (2ddcac9) was rebuilt in a clone at 8
threads: the engine flow to its views, its parasitics from ``signoff run --only parasitics``, its hand-off
timing models from those in one session a corner (``flow/lib/handoff_model.tcl``), and the top flow to its
finished database. The top's finished DEF then had release 1.2's sha256 (``ca33783a...``), and the table was
written from that build's floorplan DEF. A first table, written from a floorplan that read the engine's
views-stage models in synthesis, differed from it in 177 of the 210 pins, because synthesis reads the engine's
timing model and gave another netlist (the two synthesized netlists differed).

Results
-------

A floorplan of the current RTL (304dd4a) with the table (``make floorplan LEVEL=dfe_top THREADS=4``) gave all
250 signal pins the layer, centre and size of release 1.2's floorplan, the clock, reset and symbol pins
included (the pin tables of both DEF files, all pins, compared equal). With ``dsc_data[0]`` moved to x = 1000.32 um in a scratch copy of the
table, the stage stopped::

    Error: floorplan.tcl, 377 floorplan: pin dsc_data[0] at (1000.32, 0.36) lies outside its region, bottom 2124 to 2624

Not checked
-----------

The rebuilt release 1.2 top was not streamed to GDS (its engine was built only to its views), and only its
finished DEF was compared. The clock and reset pins can still move by half a reserved-track step in the route
stage, as before, and the symbol pins are placed by formula, as in release 1.2.
