# Hand-off views
#
#   make handoff           every view of both levels and their rule reports, gathered
#                          in build/handoff/ with a manifest
#   make handoff-check     the view checks on the gathered views, and the engine's
#                          timing model against flat timing at its boundary
#   make handoff-cases     the view checks on their bad cases in tests/cases/handoff/

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks

.PHONY: handoff handoff-check handoff-lef handoff-timing handoff-boundary handoff-cases

# Each level is built to its views by its own targets, which reuse every stage whose
# inputs are unchanged, and its rules run afresh. A rule with violations still hands
# its report over, and fails the target once everything is gathered.
handoff:
	@status=0; \
	for level in dfe_engine dfe_top; do \
	  $(MAKE) --no-print-directory LEVEL=$$level finish views || exit 1; \
	  $(MAKE) --no-print-directory -k LEVEL=$$level rules || status=1; \
	done; \
	scripts/handoff/gather.sh --build $(BUILD) --out $(HANDOFF) || exit 1; \
	if [ $$status -ne 0 ]; then echo "== handoff: a rule report counts violations"; fi; \
	exit $$status

handoff-check: handoff-lef handoff-timing

handoff-lef:
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "== handoff: engine abstract against its layout"
	tclsh scripts/handoff/engine_lef.tcl --lef $(HANDOFF)/dfe_engine/dfe_engine.lef \
	  --def $(BUILD)/dfe_engine/finish/finish.def --top-def $(BUILD)/dfe_top/finish/finish.def \
	  --report $(HANDOFF_CHECKS)/engine_lef.rpt > $(HANDOFF_CHECKS)/engine_lef.log 2>&1 \
	  || { tail -12 $(HANDOFF_CHECKS)/engine_lef.log; exit 1; }
	@tail -2 $(HANDOFF_CHECKS)/engine_lef.rpt
	@echo "== handoff: top abstract against its layout, the engines' SRAMs exempt"
	tclsh scripts/handoff/engine_lef.tcl --lef $(HANDOFF)/dfe_top/dfe_top.lef \
	  --def $(BUILD)/dfe_top/finish/finish.def --block-def $(BUILD)/dfe_engine/finish/finish.def \
	  --report $(HANDOFF_CHECKS)/top_layout.rpt > $(HANDOFF_CHECKS)/top_layout.log 2>&1 \
	  || { tail -12 $(HANDOFF_CHECKS)/top_layout.log; exit 1; }
	@tail -2 $(HANDOFF_CHECKS)/top_layout.rpt
	@echo "== handoff: top abstract"
	tclsh scripts/handoff/top_lef.tcl --lef $(HANDOFF)/dfe_top/dfe_top.lef \
	  --report $(HANDOFF_CHECKS)/top_lef.rpt > $(HANDOFF_CHECKS)/top_lef.log 2>&1 \
	  || { tail -12 $(HANDOFF_CHECKS)/top_lef.log; exit 1; }
	@tail -2 $(HANDOFF_CHECKS)/top_lef.rpt

# The top timed with the engine's hand-off Liberty and flat, from the sign-off
# outputs of both levels, in each mode at the slow and fast corners
handoff-timing:
	+$(MAKE) --no-print-directory LEVEL=dfe_top handoff-boundary

BOUNDARY_SCENES := func_slow func_fast shift_slow shift_fast
BOUNDARY_TABLES := $(foreach v,model flat,$(foreach s,$(BOUNDARY_SCENES),$(HANDOFF_CHECKS)/boundary_$(v)_$(s).tsv))
boundary_mode = $(word 1,$(subst _, ,$(1)))
boundary_corner = $(word 2,$(subst _, ,$(1)))
boundary_spef = $(SIGNOFF_OUT)/parasitics/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef
boundary_libs = $(if $(filter slow,$(1)),$(FLAT_LIBS_SLOW),$(FLAT_LIBS_FAST))
boundary_engine_lib = $(HANDOFF)/dfe_engine/dfe_engine_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).lib
boundary_engine_spef = $(ENGINE_OUT)/parasitics/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef
boundary_inputs = --sdc constraints/dfe_top/$(call boundary_mode,$(1)).sdc --mode $(call boundary_mode,$(1)) \
  --corner $(call boundary_corner,$(1)) --spef $(call boundary_spef,$(call boundary_corner,$(1))) \
  $(foreach l,$(call boundary_libs,$(call boundary_corner,$(1))),--lib $(l))

handoff-boundary: $(BOUNDARY_TABLES)
	@echo "== handoff: engine timing model against flat timing"
	tclsh scripts/handoff/compare_boundary.tcl \
	  $(foreach s,$(BOUNDARY_SCENES),--model $(HANDOFF_CHECKS)/boundary_model_$(s).tsv --flat $(HANDOFF_CHECKS)/boundary_flat_$(s).tsv) \
	  --report $(HANDOFF_CHECKS)/engine_model.rpt > $(HANDOFF_CHECKS)/engine_model.log 2>&1 \
	  || { tail -30 $(HANDOFF_CHECKS)/engine_model.log; exit 1; }
	@tail -30 $(HANDOFF_CHECKS)/engine_model.rpt

$(HANDOFF_CHECKS)/boundary_model_%.tsv: FORCE
	@mkdir -p $(@D)
	@echo "== handoff: boundary of the engines, model view, $*"
	tclsh scripts/handoff/boundary_timing.tcl --netlist $(SIGNOFF_OUT)/layout/final.v \
	  --lib $(call boundary_engine_lib,$(call boundary_corner,$*)) $(call boundary_inputs,$*) \
	  --report $@.new > $(@:.tsv=.log) 2>&1 || { tail -12 $(@:.tsv=.log); exit 1; }
	@mv $@.new $@

$(HANDOFF_CHECKS)/boundary_flat_%.tsv: FORCE
	@mkdir -p $(@D)
	@echo "== handoff: boundary of the engines, flat view, $*"
	tclsh scripts/handoff/boundary_timing.tcl --netlist $(SIGNOFF_OUT)/layout/final.v \
	  --netlist $(ENGINE_OUT)/layout/final.v --block-spef $(call boundary_engine_spef,$(call boundary_corner,$*)) \
	  $(call boundary_inputs,$*) --report $@.new > $(@:.tsv=.log) 2>&1 || { tail -12 $(@:.tsv=.log); exit 1; }
	@mv $@.new $@

handoff-cases:
	scripts/handoff/run_cases.sh
