# ==============================================================================
# layout.mk
# ECO revision on the routed base database
# ==============================================================================

ECO_BUILD   := build/$(BLOCK)_eco
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)
ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(MEMORY)_slow_1p08V_125C.lib

include tools/eco.mk

ECO_FLOW  := $(FLOW_LIB) flow/lib/timing.tcl $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC) $(LAYOUT_HOOKS) $(ECO_HOOKS)
ECO_STAGE  = BLOCK=$(BLOCK) BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD) ECO_PATCH=$(ECO_BUILD)/eco.patch

# Each step of flow/atl/eco_metal.tcl is stamped with the part of the script that
# it runs and the part that all steps share, so that a change reruns only
# the steps from the one it touches.
eco_part = $(shell awk -v step='$(1)' '/^if \{\$$step eq "/ { inside = 1; mine = index($$0, "\"" step "\"") > 0 } !inside || mine { print } inside && /^\}/ { inside = 0 }' flow/$(BLOCK)/eco_metal.tcl | sha256sum | cut -c1-16)

.PHONY: eco eco-synth eco-patch eco-edit eco-first eco-fix eco-final eco-gds

eco:       $(ECO_BUILD)/final.gds
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/eco.patch
eco-edit:  $(ECO_BUILD)/eco_edit.odb
eco-first: $(ECO_BUILD)/first/final.odb
eco-fix:   $(ECO_BUILD)/fix/final.def
eco-final: $(ECO_BUILD)/final.def
eco-gds:   $(ECO_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The patch gives every register of the routed netlist its function in the
# ECO synthesis. It puts new signals on the loads of routed nets, each built
# from an ECO cone that is cut at the routed nets of the same function. A
# signal that serves only where the registers care is proven on every value
# of its leaves, and the patched netlist is checked against the ECO
# synthesis.
$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/synth.v $(BUILD)/final.v FORCE
	$(call stamp,$(BUILD)/synth.v $(ECO_BUILD)/synth.v $(BUILD)/final.v scripts/eco_cones.py $(ECO_LIBERTY),)

$(ECO_BUILD)/eco.patch: $(ECO_BUILD)/patch.stamp
	@mkdir -p $(ECO_BUILD)/reports
	python3 scripts/eco_cones.py --base $(BUILD)/synth.v --eco $(ECO_BUILD)/synth.v --routed $(BUILD)/final.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --patch $@ --report $(ECO_BUILD)/reports/eco.cones

# ------------------------------------------------------------------------------
# Spare-only patch
# ------------------------------------------------------------------------------

# The patch's gates are synthesized again from the types that the spare
# islands hold, and every rewired pin and register input of the result is
# proven equal to the patch on all values of the inputs that it reads. The
# registers stay, since the layout takes their scan twins, which are the
# spare flops.
ECO_SPARE       := $(ECO_BUILD)/spare
ECO_SPARE_TYPES := $(shell printf '%s\n' 'source $(SETUP)' 'puts [join [concat $$spares(gates) $$spares(flop) [lindex $$kit(tie_low) 0] [lindex $$kit(tie_high) 0]]]' | tclsh 2>/dev/null)
ECO_SPARE_CHECK  = python3 scripts/eco_spares.py check --patch $(ECO_BUILD)/eco.patch $(addprefix --liberty ,$(ECO_LIBERTY)) --spares "$(ECO_SPARE_TYPES)"

.PHONY: eco-spare test-eco-spare

eco-spare: $(ECO_BUILD)/eco_spare.patch

$(ECO_BUILD)/spare.stamp: $(ECO_BUILD)/eco.patch FORCE
	$(call stamp,$(ECO_BUILD)/eco.patch $(SETUP) scripts/eco_spares.py scripts/eco_cones.py $(SPARE_SYNTHESIS_SCRIPT) $(ECO_LIBERTY),$(SYNTHESIS_VERSION) $(SPARE_THREADS))

$(ECO_BUILD)/eco_spare.patch: $(ECO_BUILD)/spare.stamp
	@mkdir -p $(ECO_SPARE) $(ECO_LOGS) $(ECO_BUILD)/reports
	@test -n "$(ECO_SPARE_TYPES)" || { echo "no spare types in $(SETUP)"; exit 1; }
	python3 scripts/eco_spares.py cone --patch $(ECO_BUILD)/eco.patch $(addprefix --liberty ,$(ECO_LIBERTY)) --module $(ECO_SPARE)/cone.v
	$(SPARE_SYNTHESIS_RUN) $(ECO_SPARE)/cone.v $(ECO_SPARE)/spare.v $(ECO_SPARE_TYPES) > $(ECO_LOGS)/spare_synth.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/spare_synth.log; exit 1; }
	python3 scripts/eco_spares.py patch --patch $(ECO_BUILD)/eco.patch $(addprefix --liberty ,$(ECO_LIBERTY)) --netlist $(ECO_SPARE)/spare.v \
	    --spares "$(ECO_SPARE_TYPES)" --out $@ --report $(ECO_BUILD)/reports/eco.spares

# A copy of the spare patch with its first NAND made a NOR must be refused.
test-eco-spare: $(ECO_BUILD)/eco_spare.patch
	@mkdir -p $(ECO_SPARE)/changed
	sed '0,/ sg13g2_nand2_1$$/s// sg13g2_nor2_1/' $< > $(ECO_SPARE)/changed/eco_spare.patch
	@! cmp -s $< $(ECO_SPARE)/changed/eco_spare.patch || { echo "test-eco-spare: the patch has no NAND to change"; exit 1; }
	@if $(ECO_SPARE_CHECK) --out $(ECO_SPARE)/changed/eco_spare.patch > $(ECO_SPARE)/changed/check.log 2>&1; then \
	    echo "test-eco-spare: the changed patch was proven equal"; exit 1; fi
	@grep -q "differs from the original patch" $(ECO_SPARE)/changed/check.log || { cat $(ECO_SPARE)/changed/check.log; exit 1; }
	@$(ECO_SPARE_CHECK) --out $<
	@echo "test-eco-spare: the changed patch was refused as not equal"

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

# The edit hands the spare patch to free spares of the routed base and
# leaves the nets that it changed without wires. The held route of
# route.mk routes those nets alone and compares every other net and every
# cell with the base. The final step reads the result back, checks and
# extracts it.
$(ECO_BUILD)/edit.stamp: $(ECO_BUILD)/eco_spare.patch $(BUILD)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/eco_spare.patch $(BUILD)/final.odb $(ECO_FLOW),$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,edit))

$(ECO_BUILD)/eco_edit.odb $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_edit.nets $(ECO_BUILD)/eco_edit.renamed $(ECO_BUILD)/eco_edit.ties &: $(ECO_BUILD)/edit.stamp
	@mkdir -p $(ECO_LOGS)
	$(ECO_STAGE) ECO_PATCH=$(ECO_BUILD)/eco_spare.patch ECO_STEP=edit $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco_metal.tcl > $(ECO_LOGS)/eco_edit.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_edit.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco.edit

include eco/route.mk

# The held route's result is read back, checked and extracted as the first
# pass. The fix then mends, on those extracted wires, every setup path
# short of its target by the edit's timing steps on spares that the change
# left free, and the nets that it changed are routed again around the
# held wiring of all others, the first pass's included. Every net that
# neither pass changed, and every cell, must still equal the base's.
# The fix's route runs the held route's rules again in a make of its own,
# with ECO_HELD and its inputs pointing at the fix's folder, so the first
# pass names its held route by ECO_BUILD alone.
ECO_FIRST      := $(ECO_BUILD)/first
ECO_FIRST_HELD := $(ECO_BUILD)/held_route
ECO_FIX        := $(ECO_BUILD)/fix
ECO_FIX_HELD   := $(ECO_FIX)/held_route

$(ECO_FIRST)/final.stamp: $(ECO_FIRST_HELD)/final.def FORCE
	$(call stamp,$(ECO_FIRST_HELD)/final.def $(ECO_FLOW) flow/lib/report.tcl scripts/scale_spef.py,$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,final))

$(ECO_FIRST)/final.odb $(ECO_FIRST)/final.slow.spef &: $(ECO_FIRST)/final.stamp
	@mkdir -p $(ECO_FIRST)/logs
	cp $(ECO_FIRST_HELD)/final.def $(ECO_FIRST)/final.def
	$(ECO_STAGE) BUILD_DIR=$(ECO_FIRST) ECO_STEP=final $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco_metal.tcl > $(ECO_FIRST)/logs/eco_final.log 2>&1 \
	    || { tail -20 $(ECO_FIRST)/logs/eco_final.log; exit 1; }
	$(ECO_STAGE) BUILD_DIR=$(ECO_FIRST) $(ECO_LAYOUT_RUN) flow/lib/report.tcl > $(ECO_FIRST)/logs/report.log 2>&1 || { tail -20 $(ECO_FIRST)/logs/report.log; exit 1; }
	@cat $(ECO_FIRST)/reports/final.checks $(ECO_FIRST)/reports/final.timing

$(ECO_FIX)/fix.stamp: $(ECO_FIRST)/final.odb FORCE
	$(call stamp,$(ECO_FIRST)/final.odb $(ECO_FIRST)/final.slow.spef $(ECO_BUILD)/eco_edit.ties scripts/spef_keep.py $(ECO_FLOW),$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,fix))

# Each pass of the fix reads the last routed result (the first pass, then
# the pass before), mends what is short on its extraction, routes the nets
# that it changed around the held wiring of every other net, compares
# every net that no pass changed and every cell with the base, and is read
# back and extracted for the next. A changed net that a pass emptied is
# listed as renamed to its driver's new net and leaves the changed list. A pass that changes no net ends them.
# One pass is run: on run47 a single pass left a queue gate's enable
# 0.022 ns short that its estimate had put 0.15 ns over, and a second and
# third made it 0.064 and 0.086 ns short (eco-24), since a trial that
# touches a routed net trades its routed detour for an estimate.
ECO_FIX_PASSES := 1

$(ECO_FIX)/final.def: $(ECO_FIX)/fix.stamp $(ECO_FIRST_HELD)/final.def scripts/eco_splice.py
	@rm -rf $(ECO_FIX)/pass* $@
	@from=$(ECO_FIRST); sort -u $(ECO_FIRST_HELD)/changed.nets > $(ECO_FIX)/changed.nets; \
	for pass in $$(seq 1 $(ECO_FIX_PASSES)); do \
	    dir=$(ECO_FIX)/pass$$pass; mkdir -p $$dir/logs; \
	    $(ECO_STAGE) BUILD_DIR=$$dir ECO_FIX_FROM=$$from ECO_FIX_TIES=$(ECO_BUILD)/eco_edit.ties ECO_STEP=fix \
	        $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco_metal.tcl > $$dir/logs/eco_fix.log 2>&1 || { tail -20 $$dir/logs/eco_fix.log; exit 1; }; \
	    if [ ! -s $$dir/eco_fix.nets ]; then echo "fix: pass $$pass changed no net"; break; fi; \
	    $(MAKE) --no-print-directory $$dir/held_route/final.def ECO_HELD=$$dir/held_route ECO_HELD_PATCHED=$$dir/eco_fix.def \
	        ECO_HELD_NETS=$$dir/eco_fix.nets ECO_HELD_BASE=$$from/final.def ECO_HELD_RENAMED=$$dir/eco_fix.renamed || exit 1; \
	    sort -u $(ECO_FIX)/changed.nets $$dir/held_route/changed.nets | awk 'NR == FNR { gone[$$1] = 1; next } !($$0 in gone)' $$dir/eco_fix.renamed - \
	        > $$dir/changed.nets; cp $$dir/changed.nets $(ECO_FIX)/changed.nets; \
	    cat $(ECO_BUILD)/eco_edit.renamed $$dir/eco_fix.renamed > $$dir/all.renamed; \
	    python3 scripts/eco_splice.py --base $(BUILD)/final.def --nets $(ECO_FIX)/changed.nets --renamed $$dir/all.renamed \
	        --patched $$dir/held_route/final.def --routed $$dir/held_route/final.def --final $$dir/final.def > $$dir/reports/eco_splice.report 2>&1 \
	        || { cat $$dir/reports/eco_splice.report; exit 1; }; \
	    $(ECO_STAGE) BUILD_DIR=$$dir ECO_STEP=final $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco_metal.tcl > $$dir/logs/eco_final.log 2>&1 \
	        || { tail -20 $$dir/logs/eco_final.log; exit 1; }; \
	    $(ECO_STAGE) BUILD_DIR=$$dir $(ECO_LAYOUT_RUN) flow/lib/report.tcl > $$dir/logs/report.log 2>&1 || { tail -20 $$dir/logs/report.log; exit 1; }; \
	    echo "fix: pass $$pass changed $$(wc -l < $$dir/eco_fix.nets) nets; $$(sed -n 2p $$dir/reports/final.timing)"; \
	    from=$$dir; \
	done; \
	cp $$from/final.def $@

$(ECO_BUILD)/final.stamp: $(ECO_FIX)/final.def FORCE
	$(call stamp,$(ECO_FIX)/final.def $(ECO_FLOW) flow/lib/report.tcl scripts/write_netlist.tcl,$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,final))

# The base's netlist writer and report session, on the ECO build folder.
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/final.stamp
	cp $(ECO_FIX)/final.def $(ECO_BUILD)/final.def
	$(ECO_STAGE) ECO_STEP=final $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco_metal.tcl > $(ECO_LOGS)/eco_final.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }
	$(ECO_STAGE) STAGE=final $(ECO_LAYOUT_RUN) scripts/write_netlist.tcl > $(ECO_LOGS)/netlist_final.log 2>&1 || { tail -20 $(ECO_LOGS)/netlist_final.log; exit 1; }
	$(ECO_STAGE) $(ECO_LAYOUT_RUN) flow/lib/report.tcl > $(ECO_LOGS)/report.log 2>&1 || { tail -20 $(ECO_LOGS)/report.log; exit 1; }
	@cat $(ECO_BUILD)/reports/final.checks $(ECO_BUILD)/reports/final.results $(ECO_BUILD)/reports/final.timing

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --top $(BLOCK) --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@
