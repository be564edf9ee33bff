# Hand-off views
#
#   make handoff           every view of both levels and their rule reports, gathered
#                          in build/handoff/ with a manifest
#   make handoff-models    the engine's hand-off timing models and SPEF, from the
#                          parasitics of its whole sign-off run
#   make handoff-check     the view checks on the gathered views, and the engine's
#                          timing model against flat timing at its boundary
#   make handoff-cases     the view checks on their bad cases in tests/cases/handoff/

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks

.PHONY: handoff handoff-check handoff-lef handoff-timing handoff-boundary handoff-cases handoff-models

# Each level is built to its views by its own targets, which reuse every stage whose
# inputs are unchanged, and its rules run afresh. A rule with violations still hands
# its report over, and fails the target once everything is gathered.
handoff:
	@status=0; \
	for level in dfe_engine dfe_top; do \
	  $(MAKE) --no-print-directory LEVEL=$$level finish views || exit 1; \
	  $(MAKE) --no-print-directory -k LEVEL=$$level rules || status=1; \
	  if [ $$level = dfe_engine ]; then $(MAKE) --no-print-directory LEVEL=dfe_engine handoff-models || exit 1; fi; \
	done; \
	scripts/handoff/gather.sh --build $(BUILD) --out $(HANDOFF) || exit 1; \
	if [ $$status -ne 0 ]; then echo "== handoff: a rule report counts violations"; fi; \
	exit $$status

# The engine's timing models for the integrator are written again on the parasitics
# of its whole sign-off run, one session for each corner. The top's stages and its
# sign-off read these models; the flow's own views stay as the views stage wrote them.
MODEL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODEL_SPEFS = $(foreach c,$(MODEL_CORNERS),$(SIGNOFF_OUT)/parasitics/$(c).spef)
MODEL_REPORT = $(SIGNOFF_OUT)/report.json

handoff-models:
	+$(MAKE) --no-print-directory LEVEL=dfe_engine $(BUILD)/dfe_engine/handoff_models/dfe_engine.spef

# Take the parasitics only from a whole run (nothing left out) on this finished layout
$(B)/handoff_models.stamp: $(B)/finish/finish.odb FORCE
	@for spef in $(MODEL_SPEFS) $(MODEL_REPORT); do \
	  test -s $$spef || { echo "handoff: $$spef missing; run the whole sign-off of $(LEVEL) first (make signoff-run LEVEL=$(LEVEL))"; exit 1; }; \
	done
	@grep -q '"not_run": \[\]' $(MODEL_REPORT) \
	  || { echo "handoff: $(MODEL_REPORT) is not from a whole run"; exit 1; }
	@grep -q "\"$$(sha256sum < $(B)/finish/finish.def | cut -d' ' -f1)\"" $(MODEL_REPORT) \
	  || { echo "handoff: the sign-off run in $(SIGNOFF_OUT) did not read $(B)/finish/finish.def"; exit 1; }
	$(call stamp,$< flow/lib/handoff_model.tcl flow/lib/setup.tcl $(SDC_FILES) $(KIT_FILES) $(KIT_LIB_TYP) \
	  $(MACRO_LIBS_TYP) $(MODEL_SPEFS),$(TOP) $(MODES))

$(B)/handoff_models/$(TOP).spef: $(B)/handoff_models.stamp
	@echo "== $(LEVEL): hand-off timing models from sign-off's parasitics"
	@rm -rf $(B)/handoff_models && mkdir -p $(B)/handoff_models
	$(call run_model,slow_1p08V_125C,$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef,$(KIT_LIB_SLOW) $(MACRO_LIBS_SLOW))
	$(call run_model,typ_1p20V_25C,$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef,$(KIT_LIB_TYP) $(MACRO_LIBS_TYP))
	$(call run_model,fast_1p32V_m40C,$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef,$(KIT_LIB_FAST) $(MACRO_LIBS_FAST))
	cp $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $@.new
	@mv $@.new $@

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
# outputs of both levels, in each mode at the slow, fast and typical corners
handoff-timing:
	+$(MAKE) --no-print-directory LEVEL=dfe_top handoff-boundary

BOUNDARY_SCENES := func_slow func_fast func_typ shift_slow shift_fast shift_typ
BOUNDARY_TABLES := $(foreach v,model flat,$(foreach s,$(BOUNDARY_SCENES),$(HANDOFF_CHECKS)/boundary_$(v)_$(s).tsv))
boundary_mode = $(word 1,$(subst _, ,$(1)))
boundary_corner = $(word 2,$(subst _, ,$(1)))
boundary_pvt = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
boundary_spef = $(SIGNOFF_OUT)/parasitics/$(call boundary_pvt,$(1)).spef
boundary_libs = $(if $(filter slow,$(1)),$(FLAT_LIBS_SLOW),$(if $(filter fast,$(1)),$(FLAT_LIBS_FAST),$(FLAT_LIBS_TYP)))
# the engine's Liberty under test; MODEL_DIR=build/dfe_engine/views gives the flow's own
MODEL_DIR ?= $(HANDOFF)/dfe_engine
boundary_engine_lib = $(MODEL_DIR)/dfe_engine_$(call boundary_pvt,$(1)).lib
boundary_engine_spef = $(ENGINE_OUT)/parasitics/$(call boundary_pvt,$(1)).spef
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
