=============================
Segura-DFE integration notes
=============================

Segura-DFE is one hard block, ``dfe_top``, that contains four placements of the hardened ``dfe_engine``
partition. You place it once on the chip, beside the FEC decoder, which sits in the block's notch. Its ports,
registers and resets are specified in the interface specification, and its floorplan and clocking in the design
specification.


Hand-off views
==============

The Makefile builds every view from the checkout and the installed tools. Each level is built with
``make views-LEVEL`` (``views-dfe_engine``, then ``views-dfe_top``), which runs synthesis, floorplan,
placement, clock tree, routing and finishing as needed, and writes the views under ``build/LEVEL/views/``.
The rule reports come from the three rule checks in ``scripts/checks`` run on each level's final layout.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - View
     - Level
     - Use
   * - LEF abstract
     - ``dfe_engine``, ``dfe_top``
     - placement of the engines in the top, and of the block on the chip
   * - Liberty timing model
     - ``dfe_engine``
     - the engine's timing at the slow and fast corners, for the top's timing
   * - GDS
     - ``dfe_top``
     - the block's layout, with the engine layouts merged in
   * - Netlist (Verilog)
     - ``dfe_engine``, ``dfe_top``
     - chip netlist, equivalence and gate-level simulation
   * - SPEF
     - ``dfe_engine``, ``dfe_top``
     - parasitics of the routed levels
   * - SDC
     - ``dfe_engine``, ``dfe_top``
     - clocks, port budgets and exceptions, one file for each mode
   * - Rule reports
     - ``dfe_engine``, ``dfe_top``
     - violation counts of the three manufacturability rules

Port timing counts from the mean clock arrival at the block's port registers, so your chip timing must take
the block's clock insertion delay (at most 5.1 ns for ``clk_core``) into account.


Outline and notch
=================

The block is a 2:1 box, W = 2H, with its north-east quarter [W/2, W] x [H/2, H] notched out for the FEC
decoder. Its outline, frozen at RTL freeze, is 5,652.48 by 2,826.24 um, with the notch from (2,826.24,
1,413.12) (see the design specification, section Floorplan).

Pins lie on these edges:

* Samples (``smp_``) on the west edge.
* Descriptors, the register port, the three clocks, the resets, ``test_mode`` and scan on the south edge, with
  ``clk_core`` near x = W/2.
* Soft symbols (``sym_``) on the notch's west-facing edge, x = W/2 from y = H/2 to H, where they face the FEC
  decoder.

The soft-symbol budget of 2.6 ns each way assumes the FEC decoder's registers sit close to that edge.


Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's top metal is TopMetal1, with straps of both nets across the
whole block at the engines' pitch and offset. TopMetal2 belongs to the chip, and the block draws nothing on it,
so you can route and strap TopMetal2 freely over the block.

The block's static IR limit is 3% per rail, split 1.5% to the engines (from their TopMetal1 pins) and 1.5% to
the top. The top's share is measured from sources where your TopMetal2 straps cross the block's TopMetal1
straps, taken at a 200 um pitch for each net. Your TopMetal2 straps must therefore cross the block at a pitch
of 200 um or less for each net, with vias down to every TopMetal1 strap they cross, and the chip's own drop
down to those vias is outside the block's 3%.


Reserved Metal4 tracks
======================

One Metal4 track in four stays free for chip routing outside the SRAMs: the tracks with index 4k, at
x = 1.92k um from the block's origin. The LEF abstract leaves them unobstructed. To keep them on your Metal4
grid, place the block with its origin on a multiple of 1.92 um and in orientation R0 or MX, which keep x.
The SRAMs (the eight buffers and the ingress SRAM in
the hub, and the context SRAM in each engine) block all of Metal4 over their area.


Clocks and resets
=================

=============  ==========  ============================  ======================================================
Port           Frequency   Mode ``shift``                Notes
=============  ==========  ============================  ======================================================
``clk_core``   137 MHz     25 MHz from the tester clock  insertion at most 5.1 ns and skew at most 0.7 ns
                                                         through the block
``clk_fe``     102.4 MHz   25 MHz from the tester clock  front-end clock, the one ``smp_`` is timed against
``clk_reg``    50 MHz      25 MHz from the tester clock  register port clock
=============  ==========  ============================  ======================================================

The three clocks are asynchronous to each other in mode ``func``. In mode ``shift`` all three clock ports must
be driven from one tester clock, because the block times them together there. The block builds its own trees,
so you drive each clock port with a single net.

The resets ``rst_core_n``, ``rst_fe_n`` and ``rst_reg_n`` are active low and asynchronous. The block
synchronizes their release inside, so they need no timing to a clock, only a path of at most 7.3 ns to their
synchronizers, which the block's constraints hold. Assert each for at least 200 ns with every clock running.
Each may be asserted alone, and the interface specification gives the effect of each. Hold ``test_mode`` at 0 in
normal operation. In scan, ``test_mode`` = 1 bypasses the reset synchronizers and opens the clock gates.


Scan
====

The block has eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 25 MHz with ``scan_en`` high and
``test_mode`` high. Chain i runs through the top's own flops, then through chain i of engines 0 to 3 in turn.
Lockup latches separate the clock domains and the levels inside the chain, so you can treat each chain as one
shift register clocked by the tester clock. The budgets of the scan ports are 16 ns each way. The chain lengths
are given by the stitched netlist of the top.
