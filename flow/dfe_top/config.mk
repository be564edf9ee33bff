# Top level

TOP := dfe_top

# packages first, then the shared wrappers and the top's own units; the engine is a hardened
# partition and comes in as its abstract and timing views
RTL ?= $(sort $(wildcard rtl/common/*_pkg.sv)) \
       $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv))) \
       $(sort $(wildcard rtl/top/*.sv))

PARAMS ?=
LANES_TRIAL :=

MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# engine partition views, from the engine's own build
# The timing models are the hand-off models, written on the parasitics of the engine's whole
# sign-off run, so that the top is placed, repaired and signed off against the boundary timing that
# is handed off. The views stage's own models, on the router's lighter extraction, read up to
# 0.124 ns of slack too much at the engine's outputs. ENGINE_TIMING=$(BUILD)/dfe_engine/views
# takes those instead, where the engine has no sign-off run yet (the early check in CI).
ENGINE_VIEWS := $(BUILD)/dfe_engine/views
ENGINE_TIMING ?= $(BUILD)/dfe_engine/handoff_models
PARTITION_LEFS := $(ENGINE_VIEWS)/dfe_engine.lef
PARTITION_LIBS_SLOW := $(ENGINE_TIMING)/dfe_engine_slow_1p08V_125C.lib
PARTITION_LIBS_FAST := $(ENGINE_TIMING)/dfe_engine_fast_1p32V_m40C.lib
PARTITION_LIBS_TYP := $(ENGINE_TIMING)/dfe_engine_typ_1p20V_25C.lib
PARTITION_GDS := $(BUILD)/dfe_engine/finish/finish.gds
PARTITION_DEFS := $(BUILD)/dfe_engine/finish/finish.def

# clock ports, for the clock layer rule
CLOCK_PORTS := clk_core clk_fe clk_reg

# mode and constraint file, the main mode first
MODES := func constraints/dfe_top/func.sdc shift constraints/dfe_top/shift.sdc

# the grid and the scan stitching of the top are its own
FLOORPLAN_SCRIPTS := flow/dfe_top/floorplan.tcl flow/dfe_top/pins.tcl flow/dfe_top/grid.tcl flow/lib/floorplan.tcl \
                     flow/lib/power.tcl flow/lib/scan.tcl
PLACE_SCRIPTS := flow/dfe_top/place.tcl flow/dfe_top/scan.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl \
                 flow/lib/spares.tcl
ROUTE_SCRIPTS := flow/dfe_top/route.tcl flow/lib/floorplan.tcl flow/lib/clock_access.tcl

# ECO on the routed top, which the finish stage then starts from
ECO_SCRIPTS := flow/lib/eco.tcl flow/lib/floorplan.tcl flow/lib/clock_access.tcl
