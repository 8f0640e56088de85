# ==============================================================================
# Makefile
# Builds block atl from RTL to a placed layout
# ==============================================================================

BLOCK := atl
BUILD := build/$(BLOCK)
LOGS  := $(BUILD)/logs

include tools/tools.mk
include tools/equiv.mk
include tools/unit_size.mk

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

SETUP    := flow/$(BLOCK)/setup.tcl
SDC      := constraints/atl_common.sdc constraints/atl_func.sdc constraints/atl_shift.sdc
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/trees.tcl $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts grt route balance final gds signoff check-tm2 test-check-tm2 check-clock check-loop-delay test-check-loop-delay check-floorplan test-check-floorplan check-trees test-check-trees early ci xcheck scan-check image doc-image congestion-map versions clean FORCE

all: place check-floorplan

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place:     $(BUILD)/place.def
cts:       $(BUILD)/cts.def
grt:       $(BUILD)/grt.def
route:     $(BUILD)/route.def
balance:   $(BUILD)/balance.def
final:     $(BUILD)/final.def
gds:       $(BUILD)/final.gds

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILES,WORDS) rewrites the stamp only when the hash of the files'
# content and the words changes, so a stage is redone on a change of content
# and never on a change of date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call stamp,$(wildcard design.json) $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SETUP) $(SDC),$(SYNTHESIS_VERSION) $(THREADS) $(RTL_INCLUDES))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS)
	RTL_INCLUDES="$(RTL_INCLUDES)" $(SYNTHESIS_RUN) $(BUILD) $(RTL_FILES) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/floorplan.tcl $(SETUP) flow/$(BLOCK)/floorplan.tcl $(wildcard flow/$(BLOCK)/spares.tcl) flow/$(BLOCK)/pdn.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(BUILD)/reports/floorplan.summary

$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/place.tcl $(SETUP) $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@cat $(BUILD)/reports/place.summary $(BUILD)/reports/place.congestion

$(BUILD)/cts.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/cts.tcl $(SETUP) flow/$(BLOCK)/clock.tcl $(wildcard flow/$(BLOCK)/clock_tree.tcl) $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(BUILD)/reports/cts.summary

$(BUILD)/grt.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/grt.tcl $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/grt.odb $(BUILD)/grt.def &: $(BUILD)/grt.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/grt.tcl > $(LOGS)/grt.log 2>&1 || { tail -20 $(LOGS)/grt.log; exit 1; }
	@cat $(BUILD)/reports/grt.results $(BUILD)/reports/grt.timing

$(BUILD)/route.stamp: $(BUILD)/grt.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/route.tcl $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@cat $(BUILD)/reports/route.timing

$(BUILD)/balance.stamp: $(BUILD)/route.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/balance.tcl scripts/scale_spef.py $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/balance.odb $(BUILD)/balance.def &: $(BUILD)/balance.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/balance.tcl > $(LOGS)/balance.log 2>&1 || { tail -20 $(LOGS)/balance.log; exit 1; }
	@cat $(BUILD)/reports/balance.timing

$(BUILD)/final.stamp: $(BUILD)/balance.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/final.tcl flow/lib/report.tcl scripts/scale_spef.py $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC) $(LAYOUT_HOOKS),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/report.tcl > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }
	@cat $(BUILD)/reports/final.results $(BUILD)/reports/final.timing

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

PYTHON_EXE ?= python3
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORY   := RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(MEMORY).lef
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(MEMORY).gds

$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --top $(BLOCK) --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py $(BUILD)/place.def $(BUILD)/place.settings

# The check must refuse a floorplan that breaks its targets, and a DEF that it
# can't read.
test-check-floorplan:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad.settings > $(BUILD)/check_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "gap" $(BUILD)/check_bad.log && grep -q "orientation" $(BUILD)/check_bad.log && grep -q "side" $(BUILD)/check_bad.log \
	    || { cat $(BUILD)/check_bad.log; echo "check_floorplan refused the bad floorplan for the wrong reason"; exit 1; }
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_unparsed.def tests/cases/floorplan_bad.settings > $(BUILD)/check_unparsed.log 2>&1; then \
	    echo "check_floorplan passed an unreadable DEF"; exit 1; fi
	@grep -q "unparsed" $(BUILD)/check_unparsed.log || { cat $(BUILD)/check_unparsed.log; exit 1; }
	@echo "check_floorplan refused both bad inputs"

CLOCK_SCENES := func_slow func_typ func_fast shift_slow shift_typ shift_fast
MEMORIES     := 14

CLOCK_STAGE  ?= final

check-clock: $(BUILD)/$(CLOCK_STAGE).def
	python3 scripts/clock_report.py flow/$(BLOCK)/clock.tcl $(BUILD)/reports/$(CLOCK_STAGE) $(MEMORIES) $(CLOCK_SCENES)

# The report must refuse a tree over its limits, a memory off its flops'
# leaves, and a scene whose report is missing or can't be read.
test-clock-report:
	@mkdir -p $(BUILD)
	@if python3 scripts/clock_report.py flow/$(BLOCK)/clock.tcl tests/cases/clock_bad/cts 3 $(CLOCK_SCENES) > $(BUILD)/clock_bad.log 2>&1; then \
	    echo "clock_report passed a bad tree"; exit 1; fi
	@for reason in "insertion" "skew" "missing" "unparsed" "no leaf" "ahead" "after its flops"; do \
	    grep -q "FAIL.*$$reason" $(BUILD)/clock_bad.log || { cat $(BUILD)/clock_bad.log; echo "clock_report missed: $$reason"; exit 1; }; done
	@echo "clock_report refused the bad tree for every reason"

# Protocol models, outside CI
include murphi/model.mk

# Hand-off views of a routed revision
include flow/views.mk

# Spare islands of the base
include flow/spares.mk

# The ECO revision
include eco/eco.mk
include eco/layout.mk
include eco/checks.mk
include eco/masks.mk

# Timed netlist runs of the reset crossings
include tests/timing/timing.mk

ci:
	bash scripts/ci.sh

# Four-state simulation: no control output unknown after reset. The run
# without a reset must fail.
xcheck:
	@mkdir -p build/xcheck
	$(call SIMULATE_4STATE,tests/xcheck/atl_xcheck.f,atl_xcheck_tb,) > build/xcheck/reset.log 2>&1 || { tail -20 build/xcheck/reset.log; exit 1; }
	@grep -q "XCHECK PASS" build/xcheck/reset.log
	@if $(call SIMULATE_4STATE,tests/xcheck/atl_xcheck.f,atl_xcheck_tb,+no_reset) > build/xcheck/no_reset.log 2>&1; then \
	    echo "xcheck passed a run without reset"; exit 1; fi
	@grep -q "unknown control output" build/xcheck/no_reset.log
	@echo "xcheck: controls known after reset, unknown without it"

# Scan shift through every chain of a stage's netlist, with the lengths of
# the placement's chain report; the same lengths with chain 3 one flop
# longer must fail.
SCAN_STAGE   ?= final
SCAN_NETLIST  = $(BUILD)/$(SCAN_STAGE).v
SCAN_CHAINS   = $(BUILD)/reports/place.chains
scan_lengths  = $(shell awk 'NR > 1 { printf "+len%d=%d ", $$1, $$2 }' $(1))
scan_wrong    = $(shell awk 'NR > 1 { printf "+len%d=%d ", $$1, $$2 + ($$1 == 3) }' $(1))

$(BUILD)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	BLOCK=$(BLOCK) STAGE=$* $(LAYOUT_RUN) scripts/write_netlist.tcl > $(LOGS)/netlist_$*.log 2>&1 || { tail -20 $(LOGS)/netlist_$*.log; exit 1; }

scan-check: $(SCAN_NETLIST)
	@mkdir -p build/scan
	@test -s $(SCAN_CHAINS) || { echo "no chain report $(SCAN_CHAINS)"; exit 1; }
	$(call SIMULATE_NETLIST,tests/scan/atl_scan.f,$(SCAN_NETLIST),atl_scan_tb,$(call scan_lengths,$(SCAN_CHAINS))) > build/scan/$(SCAN_STAGE).log 2>&1 || { tail -20 build/scan/$(SCAN_STAGE).log; exit 1; }
	@grep "SCAN PASS" build/scan/$(SCAN_STAGE).log
	@if $(call SIMULATE_NETLIST,tests/scan/atl_scan.f,$(SCAN_NETLIST),atl_scan_tb,$(call scan_wrong,$(SCAN_CHAINS))) > build/scan/bad.log 2>&1; then \
	    echo "scan check passed a wrong chain length"; exit 1; fi
	@grep -q "chain 3 cycle" build/scan/bad.log
	@echo "scan check refused a wrong chain length"

# No hold delay on a path from a lane loop register to word 0's address; a
# copy of the netlist with one delay cell put there must fail.
check-loop-delay: $(BUILD)/final.v
	python3 scripts/check_loop_delay.py $<

test-check-loop-delay: $(BUILD)/final.v
	@mkdir -p build/loop
	python3 tests/cases/loop_delay/make_bad.py $< build/loop/bad.v
	@if python3 scripts/check_loop_delay.py build/loop/bad.v > build/loop/bad.log 2>&1; then \
	    echo "check_loop_delay passed a delay in the loop"; exit 1; fi
	@grep -q "FAIL lane 0: .*bad_delay" build/loop/bad.log || { cat build/loop/bad.log; exit 1; }
	@echo "check_loop_delay refused the delay in lane 0's loop"

# Reset and test-port trees: worst slew of each at the slow corner's wire
# load, from a session without case analysis.
$(BUILD)/reports/final.trees: $(BUILD)/final.odb flow/lib/trees_report.tcl flow/lib/trees.tcl $(SETUP)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/trees_report.tcl > $(LOGS)/trees.log 2>&1 || { tail -20 $(LOGS)/trees.log; exit 1; }

check-trees: $(BUILD)/reports/final.trees
	python3 scripts/check_trees.py $(SETUP) $<

# The check must refuse a slew over the limit, a missing tree and a line it
# can't read.
test-check-trees: $(BUILD)/reports/final.trees
	@mkdir -p build/trees
	@awk 'NR == 2 { $$5 = "9.999" } 1' $< > build/trees/slow.trees
	@grep -v '^scan_en ' $< > build/trees/missing.trees
	@{ cat $<; echo "scan_en garbled"; } > build/trees/garbled.trees
	@for case in slow:"over" missing:"missing" garbled:"unparsed"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/check_trees.py $(SETUP) build/trees/$$name.trees > build/trees/$$name.log 2>&1; then \
	        echo "check_trees passed the $$name report"; exit 1; fi; \
	    grep -q "FAIL.*$$reason" build/trees/$$name.log || { cat build/trees/$$name.log; echo "check_trees missed: $$reason"; exit 1; }; done
	@echo "check_trees refused every bad report"

# TopMetal2 stays empty for the chip, with the kit's TM2.bR spacing measured;
# a GDS with two close wide lines must fail for both reasons.
check-tm2: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py $< --top $(BLOCK)

test-check-tm2:
	@mkdir -p build/tm2
	$(PYTHON_EXE) tests/cases/tm2/make_bad.py build/tm2/bad.gds
	@if $(PYTHON_EXE) scripts/check_tm2.py build/tm2/bad.gds --top $(BLOCK) > build/tm2/bad.log 2>&1; then \
	    echo "check_tm2 passed a bad GDS"; exit 1; fi
	@grep -q "FAIL TopMetal2" build/tm2/bad.log && grep -q "FAIL TM2.bR" build/tm2/bad.log || { cat build/tm2/bad.log; exit 1; }
	@echo "check_tm2 refused the bad GDS for both reasons"

early: $(BUILD)/place.def
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place.def --out build/signoff-early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The layout's own checks, then the whole sign-off on the routed database.
OWN_CHECKS := check-floorplan test-check-floorplan check-clock test-clock-report check-tm2 test-check-tm2 \
              check-loop-delay test-check-loop-delay check-trees test-check-trees xcheck scan-check equiv test-equiv \
              check-spares test-check-spares reset-timing test-reset-timing

# The hand-off views, which the sign-off compares with the committed ones
VIEW_CHECKS := check-views test-check-views check-manifest test-check-manifest

# Both revisions, one sign-off run after the other
signoff: $(BUILD)/final.def $(BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) $(VIEW_CHECKS) || status=1; \
	signoff run signoff/$(BLOCK).toml --out build/signoff-full || status=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) -k $(VIEW_CHECKS) $(ECO_VIEWS) || status=1; \
	signoff run signoff/$(BLOCK)_eco.toml --out build/signoff-eco || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Pictures and housekeeping
# ------------------------------------------------------------------------------

STAGE ?= place
image: $(BUILD)/$(STAGE).def
	BLOCK=$(BLOCK) STAGE=$(STAGE) IMAGE=$(CURDIR)/$(BUILD)/$(STAGE).png QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/image.tcl > $(LOGS)/image.log 2>&1

# The routed picture of the README, reduced for the repository.
doc-image:
	$(MAKE) image STAGE=final
	convert $(BUILD)/final.png -resize 900x -colors 64 doc/images/atl_route.png

# Overflowing gcells of the last global route over the floorplan (SVG)
congestion-map: $(BUILD)/grt.def $(BUILD)/final.def
	python3 scripts/congestion_map.py --def $(BUILD)/final.def --lef $(PLATFORM)/lef/$(MEMORY).lef \
	    --congestion $(BUILD)/reports/grt.congestion.rpt --title "$(BLOCK) global route, $(RUN)" --out $(BUILD)/congestion.svg

versions:
	@echo "$(SYNTHESIS_VERSION)"
	@echo "$(LAYOUT_VERSION)"
	@echo "$(SIMULATOR_VERSION)"
	@echo "$(EQUIVALENCE_VERSION)"


clean:
	rm -rf $(BUILD)

FORCE:
