# Tool commands of the flow
#
# Synthesis: gatesyn. Place and route: laypnr. Equivalence: eqcheck.
# Simulation: poppy. Pictures: openroad (laypnr draws none).

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Four-state simulation, one simulator call for both users:
#   $(SIM_4STATE) LIST TOP SEED START [+PLUSARG ...]  the testbench's four-state runs
#   $(SIM_FOUR_STATE) LIST TOP                        the checks' netlist runs from unknown values
export SIM_4STATE ?= $(CURDIR)/tools/sim_4state.sh
export SIM_FOUR_STATE ?= $(CURDIR)/tools/sim_four_state

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_JOB := tools/eqcheck_job.yaml
EQUIV_BUDGET_S ?= 300

# Synthesize into folder $(1), with the parameters $(2) (NAME=VALUE words).
# The constraints source the sign-off helper, so synthesis may read its folder.
define run_synth
	SYNTH_TOP='$(TOP)' SYNTH_OUT='$(1)' SYNTH_PARAMS='$(2)' SYNTH_RTL='$(RTL)' \
	SYNTH_LIBS='$(KIT_LIB_SLOW) $(MACRO_LIBS_SLOW)' SYNTH_TECH_LEF='$(KIT_TECH_LEF)' \
	SYNTH_LEFS='$(KIT_CELL_LEF) $(MACRO_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SDC='$(MAIN_SDC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
	$(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E '^(Warning|Error)' $(1)/synth.log | sort | uniq -c | sort -rn | head -20 || true
endef

# Run layout stage $(1) with script $(2); the log stays beside the database.
define run_layout
	FLOW_STAGE=$(1) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(B)/$(1)/$(1).log $(2) > /dev/null 2>&1 \
	  || { tail -30 $(B)/$(1)/$(1).log; exit 1; }
	@grep -E '^\[(WARNING|ERROR)' $(B)/$(1)/$(1).log | cut -c1-100 | sort | uniq -c | sort -rn | head -15 || true
endef

# Check the placed database $(1); the report $(2) is written only if every check passes.
define run_check
	FLOW_CHECK_DB=$(1) FLOW_CHECK_REPORT=$(2) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(2:.txt=.log) flow/lib/checks.tcl > /dev/null 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(2:.txt=.log) | head -40; exit 1; }
	@cat $(2)
endef

# Draw the layout of DEF $(1) into PNG $(2).
define run_image
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$(1) FLOW_IMAGE=$(2) \
	  $(OPENROAD) -exit -no_init -no_splash -log $(2:.png=.image.log) flow/lib/image.tcl > /dev/null 2>&1 \
	  || { tail -20 $(2:.png=.image.log); exit 1; }
endef

# Prove netlist $(1) equal to the RTL in folder $(2), in two jobs: the RTL against the
# synthesized netlist, guided by the synthesis stages, then that netlist against
# netlist $(1). Each job runs in its own folder with its inputs one folder below,
# as the checker refuses inputs in its working folder. Scan is held off, and the
# scan outputs, which the RTL ties low, are taken off the second job's designs;
# the port buffers that drove them are left with an open output.
define run_equiv
	@rm -rf $(2) && mkdir -p $(2)/synth/in $(2)/layout/in
	$(GATESYN) ref --top $(TOP) $(foreach p,$(PARAMS),-G $(p)) --lib $(KIT_LIB_SLOW) \
	  $(foreach l,$(MACRO_LIBS_SLOW),--lib $(l)) --findings $(2)/synth/in/ref.found \
	  -o $(2)/synth/in/ref.v $(RTL) > $(2)/synth/ref.log 2>&1 || { tail -20 $(2)/synth/ref.log; exit 1; }
	cp $(B)/synth/synth.v $(2)/synth/in/net.v
	cp -r $(B)/synth/stages $(2)/synth/in/stages
	$(call equiv_job,$(2)/synth,hints: ['in/stages'])
	$(GATESYN) ref --top $(TOP) --lib $(KIT_LIB_SLOW) $(foreach l,$(MACRO_LIBS_SLOW),--lib $(l)) \
	  --remove-port scan_out -o $(2)/layout/in/ref.v $(B)/synth/synth.v > $(2)/layout/ref.log 2>&1 \
	  || { tail -20 $(2)/layout/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
	  -e 's/(scan_out\[[0-9]*\])/()/' $(1) > $(2)/layout/in/net.v
	@if grep -q scan_out $(2)/layout/in/net.v; then echo "scan_out left in $(2)/layout/in/net.v"; exit 1; fi
	$(call equiv_job,$(2)/layout,)
	@echo "equivalent: RTL to synthesis to $(notdir $(1))" > $(2)/result.txt
endef

# Run one equivalence job in folder $(1), with the extra job line $(2); only exit 0 passes.
define equiv_job
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(abspath $(KIT_LIB_SLOW))|g' \
	  -e 's|@MACRO_LIBS@|$(foreach l,$(MACRO_LIBS_SLOW),, '\''$(abspath $(l))'\'')|g' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@EXTRA@|$(2)|" \
	  $(EQUIV_JOB) > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -v 'search is at work' eqcheck.log | tail -3 | cut -c1-300; \
	  if [ $$status -ne 0 ]; then echo "== equivalence not proved in $(1) (exit $$status)"; exit 1; fi
endef

# Run a layout script of your own in the flow's environment.
define run_script
	FLOW_STAGE=script $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1)
endef

# Write the views of corner $(1) from the finished layout, with libraries $(2).
define run_view
	FLOW_STAGE=views FLOW_VIEW_CORNER=$(1) FLOW_VIEW_LIBS='$(2)' $(LAYPNR) -exit -no_init -no_splash \
	  -threads $(THREADS) -log $(B)/views/views_$(1).log flow/lib/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(B)/views/views_$(1).log; exit 1; }
endef

# Write the hand-off timing model of corner $(1) from the parasitics in SPEF $(2),
# with libraries $(3), into stage folder handoff_models.
define run_model
	FLOW_STAGE=handoff_models FLOW_VIEW_CORNER=$(1) FLOW_MODEL_SPEF=$(2) FLOW_VIEW_LIBS='$(3)' $(LAYPNR) -exit \
	  -no_init -no_splash -threads $(THREADS) -log $(B)/handoff_models/model_$(1).log flow/lib/handoff_model.tcl \
	  > /dev/null 2>&1 || { tail -30 $(B)/handoff_models/model_$(1).log; exit 1; }
endef
