# ==============================================================================
# equiv.mk
# Equivalence of a layout netlist against the RTL
# ==============================================================================

EQUIV_DIR     := build/equiv
EQUIV_TOP     := atl
EQUIV_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
EQUIV_THREADS := 4
EQUIV_WALL_S  := 540
EQUIV_HINTS   := build/atl/synth_stages
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

NETLIST ?= build/atl/final.v

SYNTHESIS   ?= gatesyn
EQUIVALENCE ?= eqcheck

EQUIV_RUN = EQUIVALENCE=$(EQUIVALENCE) EQUIV_TOP=$(EQUIV_TOP) EQUIV_LIBERTY="$(EQUIV_LIBERTY)" EQUIV_HINTS=$(EQUIV_HINTS) \
            EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/equiv_run.sh $(EQUIV_DIR)

.PHONY: equiv test-equiv

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The RTL drives scan_out with zeros until the layout stitches the chains, so
# the port is left out of both designs.
$(EQUIV_DIR)/inputs/ref.v: design.json $(EQUIV_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout netlist
# ------------------------------------------------------------------------------

# Only a proof passes. Exit 1 is a difference, 2 no answer within the
# budget, and 3 to 5 a refused input or job.
equiv: $(EQUIV_DIR)/inputs/ref.v
	@test -s $(NETLIST) || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	@for file in $(EQUIV_RTL); do test $$file -nt $(NETLIST) && echo "equiv: note that $$file is newer than $(NETLIST)"; done; true
	@$(EQUIV_RUN) layout $(NETLIST)

# The copy with one lane gate changed must end as a difference (exit 1), not
# as a pass, a timeout or a refusal.
test-equiv: $(EQUIV_DIR)/inputs/ref.v
	@test -s $(NETLIST) || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/changed
	python3 tools/equiv_bad_gate.py $(NETLIST) $(EQUIV_DIR)/changed/bad_gate.v
	@status=0; $(EQUIV_RUN) bad_gate $(EQUIV_DIR)/changed/bad_gate.v || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "test-equiv: the changed netlist ended with exit $$status, not 1"; exit 1; fi
	@echo "test-equiv: the changed netlist was refused as not equivalent"
