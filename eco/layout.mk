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

# Each step of flow/atl/eco.tcl is stamped with the part of the script that
# it runs and the part that all steps share, so that a change reruns only
# the steps from the one it touches.
eco_part = $(shell awk -v step='$(1)' '/^if \{\$$step eq "/ { inside = 1; mine = index($$0, "\"" step "\"") > 0 } !inside || mine { print } inside && /^\}/ { inside = 0 }' flow/$(BLOCK)/eco.tcl | sha256sum | cut -c1-16)

.PHONY: eco eco-synth eco-patch eco-edit eco-route eco-final eco-gds

eco:       $(ECO_BUILD)/final.gds
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/eco.patch
eco-edit:  $(ECO_BUILD)/eco_edit.odb
eco-route: $(ECO_BUILD)/eco_route.odb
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
# Layout steps
# ------------------------------------------------------------------------------

$(ECO_BUILD)/edit.stamp: $(ECO_BUILD)/eco.patch $(BUILD)/final.odb FORCE
	$(call stamp,$(ECO_BUILD)/eco.patch $(BUILD)/final.odb $(ECO_FLOW),$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,edit))

$(ECO_BUILD)/eco_edit.odb: $(ECO_BUILD)/edit.stamp
	@mkdir -p $(ECO_LOGS)
	$(ECO_STAGE) ECO_STEP=edit $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco.tcl > $(ECO_LOGS)/eco_edit.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_edit.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco.edit

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/eco_edit.odb FORCE
	$(call stamp,$< $(ECO_FLOW),$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,route))

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/route.stamp
	$(ECO_STAGE) ECO_STEP=route $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco.tcl > $(ECO_LOGS)/eco_route.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_route.log; exit 1; }

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco_route.odb FORCE
	$(call stamp,$< $(ECO_FLOW) flow/lib/report.tcl scripts/scale_spef.py scripts/write_netlist.tcl,$(LAYOUT_VERSION) $(ECO_THREADS) $(call eco_part,final))

# The base's netlist writer and report session, on the ECO build folder.
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/final.stamp
	$(ECO_STAGE) ECO_STEP=final $(ECO_LAYOUT_RUN) flow/$(BLOCK)/eco.tcl > $(ECO_LOGS)/eco_final.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_final.log; exit 1; }
	$(ECO_STAGE) STAGE=final $(ECO_LAYOUT_RUN) scripts/write_netlist.tcl > $(ECO_LOGS)/netlist_final.log 2>&1 || { tail -20 $(ECO_LOGS)/netlist_final.log; exit 1; }
	$(ECO_STAGE) $(ECO_LAYOUT_RUN) flow/lib/report.tcl > $(ECO_LOGS)/report.log 2>&1 || { tail -20 $(ECO_LOGS)/report.log; exit 1; }
	@cat $(ECO_BUILD)/reports/final.results $(ECO_BUILD)/reports/final.timing

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --top $(BLOCK) --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@
