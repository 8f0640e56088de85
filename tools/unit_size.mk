# ==============================================================================
# unit_size.mk
# Cells and area by unit from hierarchical synthesis
# ==============================================================================

UNIT_DIR    := build/$(BLOCK)_units
UNIT_SCRIPT := tools/unit_size.tcl

.PHONY: unit-size test-unit-table

unit-size: $(UNIT_DIR)/units.rst

# ------------------------------------------------------------------------------
# Hierarchical run
# ------------------------------------------------------------------------------

# The flat netlist is rewritten whenever the RTL, setup or constraints change,
# so it stands for all of them here.
$(UNIT_DIR)/units.csv: $(BUILD)/synth.v $(UNIT_SCRIPT)
	@mkdir -p $(@D)
	RTL_INCLUDES="$(RTL_INCLUDES)" THREADS=$(THREADS) $(SYNTHESIS) $(UNIT_SCRIPT) $(UNIT_DIR) $(BUILD) $(RTL_FILES) \
	    > $(UNIT_DIR)/unit_size.log 2>&1 || { tail -20 $(UNIT_DIR)/unit_size.log; exit 1; }

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

$(UNIT_DIR)/units.rst: $(UNIT_DIR)/units.csv scripts/unit_table.py
	python3 scripts/unit_table.py $< --memories $(MEMORIES) -o $@
	@cat $@

# The table must refuse units whose registers differ from the flat run's, and
# a line that it can't read.
test-unit-table:
	@mkdir -p $(UNIT_DIR)
	@printf 'kind,unit,cells,registers,area_um2\nunit,Intake,10,4,50.0\nmemory,Memories,14,0,100.0\nflat,Flat synthesis,10,5,50.0\n' > $(UNIT_DIR)/bad_registers.csv
	@if python3 scripts/unit_table.py $(UNIT_DIR)/bad_registers.csv > $(UNIT_DIR)/bad_registers.log 2>&1; then \
	    echo "unit_table passed units short of a register"; exit 1; fi
	@grep -q "FAIL units hold 4 registers, the flat run 5" $(UNIT_DIR)/bad_registers.log || { cat $(UNIT_DIR)/bad_registers.log; exit 1; }
	@printf 'kind,unit,cells,registers,area_um2\nunit,Intake,ten,4,50.0\n' > $(UNIT_DIR)/bad_line.csv
	@if python3 scripts/unit_table.py $(UNIT_DIR)/bad_line.csv > $(UNIT_DIR)/bad_line.log 2>&1; then \
	    echo "unit_table passed an unreadable line"; exit 1; fi
	@grep -q "FAIL .*unparsed line" $(UNIT_DIR)/bad_line.log || { cat $(UNIT_DIR)/bad_line.log; exit 1; }
	@echo "unit_table refused both bad inputs"
