# Equalizer engine partition

TOP := dfe_engine

# packages first, then the wrappers that the engine uses and its own units
RTL ?= rtl/common/dfe_sin_pkg.sv rtl/common/dfe_pkg.sv \
       rtl/common/sram_1p_256x64.sv rtl/common/clock_gate.sv rtl/common/sync_reset.sv \
       $(sort $(wildcard rtl/engine/*.sv))

# The engine is built at the default of its LANES parameter, as the top instantiates it.
PARAMS ?=
LANES_TRIAL := 4 5 6

MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

# mode and constraint file, the main mode first
MODES := func constraints/dfe_engine/func.sdc shift constraints/dfe_engine/shift.sdc

# clock ports, for the clock layer rule
CLOCK_PORTS := clk_core

# ECO on the routed engine (hold on the extracted wires), which the finish stage then starts from
ECO_SCRIPTS := flow/lib/eco.tcl flow/lib/floorplan.tcl flow/lib/clock_access.tcl
