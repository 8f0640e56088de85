# ==============================================================================
# eco.mk
# Synthesis and layout commands of the ECO revision
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The base script and settings, guided by the base run's choices
# (report_choices, read back by synthesize -like) so that the logic that the
# change leaves alone keeps its cells.
ECO_SYNTHESIS_SCRIPT := tools/synth_eco.tcl
ECO_SYNTHESIS_RUN     = THREADS=$(THREADS) $(SYNTHESIS) $(ECO_SYNTHESIS_SCRIPT)

$(BUILD)/synth_choices.txt: $(BUILD)/synth.v
	@test -s $@ || { echo "no $@: the base synthesis predates its choices report"; exit 1; }

$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/tree.done $(BUILD)/synth_choices.txt FORCE
	$(call stamp,eco/design.json $(ECO_RTL) $(BUILD)/synth_choices.txt $(ECO_SYNTHESIS_SCRIPT) $(SYNTHESIS_SCRIPT) $(SETUP) $(SDC),$(SYNTHESIS_VERSION) $(THREADS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_LOGS)
	$(ECO_SYNTHESIS_RUN) $(ECO_BUILD) $(BUILD)/synth_choices.txt $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-063" $(ECO_LOGS)/synth.log || true

# ------------------------------------------------------------------------------
# Spare synthesis
# ------------------------------------------------------------------------------

# The patch's cone, built again from the spare types alone. Words: the cone
# module, the result netlist, then the spare types.
SPARE_SYNTHESIS_SCRIPT := tools/spare_synth.tcl
SPARE_THREADS          := 1
SPARE_SYNTHESIS_RUN     = THREADS=$(SPARE_THREADS) $(SYNTHESIS) $(SPARE_SYNTHESIS_SCRIPT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout stage runs on its own pinned thread count. THREADS itself stays
# as the base stages stamped it, or they would all run again.
ECO_THREADS    := 4
ECO_HOOKS      := tools/eco_hooks.tcl
ECO_LAYOUT_RUN  = THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(ECO_HOOKS) $(LAYOUT) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed ECO netlist against the patched RTL, as equiv.mk does for the
# base, with the ECO synthesis stages as hints.
ECO_EQUIV_DIR := build/equiv_eco
ECO_EQUIV_RUN  = EQUIVALENCE=$(EQUIVALENCE) EQUIV_TOP=$(EQUIV_TOP) EQUIV_LIBERTY="$(EQUIV_LIBERTY)" EQUIV_HINTS=$(ECO_BUILD)/synth_stages \
                 EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/equiv_run.sh $(ECO_EQUIV_DIR)

.PHONY: equiv-eco test-equiv-eco

$(ECO_EQUIV_DIR)/inputs/ref.v: $(ECO_SRC)/tree.done eco/design.json tools/equiv.mk tools/eco.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(ECO_RTL) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }

equiv-eco: $(ECO_EQUIV_DIR)/inputs/ref.v $(ECO_BUILD)/final.v
	@$(ECO_EQUIV_RUN) layout $(ECO_BUILD)/final.v

# A copy with the patch's gate before lane 0's s2_past_last made its dual
# must end as a difference.
test-equiv-eco: $(ECO_EQUIV_DIR)/inputs/ref.v $(ECO_BUILD)/final.v
	@mkdir -p $(ECO_EQUIV_DIR)/changed
	python3 tools/equiv_bad_gate.py $(ECO_BUILD)/final.v $(ECO_EQUIV_DIR)/changed/bad_gate.v --driver-of u_lane_0.u_stepper.s2_past_last/D
	@status=0; $(ECO_EQUIV_RUN) bad_gate $(ECO_EQUIV_DIR)/changed/bad_gate.v || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "test-equiv-eco: the changed netlist ended with exit $$status, not 1"; exit 1; fi
	@echo "test-equiv-eco: the changed netlist was refused as not equivalent"
