# Reports on a level's results

# Cells and registers of the synthesized netlist by unit, checked against the
# synthesis cell counts; the top's engines are counted at their own level
cells-by-unit: $(B)/report/cells_by_unit.rst
$(B)/report/cells_by_unit.rst: $(B)/synth/synth.v $(B)/synth/cells.txt scripts/report/cells_by_unit.py
	@mkdir -p $(@D)
	python3 scripts/report/cells_by_unit.py --netlist $< --figures $(B)/synth/cells.txt \
	  $(foreach l,$(KIT_LIB_SLOW) $(filter-out $(PARTITION_LIBS_SLOW),$(MACRO_LIBS_SLOW)),--liberty $(l)) \
	  $(foreach l,$(PARTITION_LIBS_SLOW),--block-liberty $(l)) --source $< --out $@

.PHONY: cells-by-unit
