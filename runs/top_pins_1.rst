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
size of each pin that matches its patterns. Release 1.2 (2ddcac9) was rebuilt to its top floorplan in a clone
(engine flow to its views, then ``make floorplan LEVEL=dfe_top ENGINE_TIMING=build/dfe_engine/views``), and
the table ``flow/dfe_top/pins.tcl`` was written from that DEF for the sample, register, scan and descriptor
pins (210 of them). The top floorplan now sources the table in place of the pin placer, and stops where a pin
lies outside its region.

Results
-------

A floorplan of the current RTL with the table (``make floorplan LEVEL=dfe_top THREADS=4`` on the views
stage's engine models) gave all 250 signal pins the layer, centre and size of the rebuilt release 1.2
floorplan (the pin tables of both DEF files, all pins, compared equal). With ``dsc_data[0]`` moved to x =
1000.32 um in a scratch copy of the table, the stage stopped::

    Error: floorplan.tcl, 377 floorplan: pin dsc_data[0] at (1000.32, 0.36) lies outside its region, bottom 2124 to 2624

Not checked
-----------

The release 1.2 floorplan was rebuilt with the engine's views-stage timing models in synthesis, where release
1.2 read its hand-off models. The clock and reset pins can still move by half a reserved-track step in the
route stage, as before.
