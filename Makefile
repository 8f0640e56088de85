# ==============================================================================
# Makefile
# Builds block atl from RTL to a placed layout
# ==============================================================================

BLOCK := atl
BUILD := build/$(BLOCK)
LOGS  := $(BUILD)/logs

include tools/tools.mk

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

SETUP    := flow/$(BLOCK)/setup.tcl
SDC      := constraints/atl_common.sdc constraints/atl_func.sdc constraints/atl_shift.sdc
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl

.PHONY: all synth floorplan place cts check-floorplan test-check-floorplan early ci xcheck scan-check image versions clean FORCE

all: place check-floorplan

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place:     $(BUILD)/place.def
cts:       $(BUILD)/cts.def
grt:       $(BUILD)/grt.def
route:     $(BUILD)/route.def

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
	$(call stamp,$< $(FLOW_LIB) flow/lib/floorplan.tcl $(SETUP) flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(BUILD)/reports/floorplan.summary

$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/place.tcl $(SETUP) $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/place.odb $(BUILD)/place.def &: $(BUILD)/place.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@cat $(BUILD)/reports/place.summary

$(BUILD)/cts.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/cts.tcl $(SETUP) flow/$(BLOCK)/clock.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(BUILD)/reports/cts.summary

$(BUILD)/grt.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/grt.tcl $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/grt.odb $(BUILD)/grt.def &: $(BUILD)/grt.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/grt.tcl > $(LOGS)/grt.log 2>&1 || { tail -20 $(LOGS)/grt.log; exit 1; }
	@cat $(BUILD)/reports/grt.summary $(BUILD)/reports/grt.timing

$(BUILD)/route.stamp: $(BUILD)/grt.def FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/timing.tcl flow/lib/route.tcl $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(SDC),$(LAYOUT_VERSION) $(THREADS))

$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.stamp
	@mkdir -p $(LOGS)
	BLOCK=$(BLOCK) $(LAYOUT_RUN) flow/lib/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@cat $(BUILD)/reports/route.results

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

CLOCK_SCENES := func_slow func_fast shift_slow shift_fast
MEMORIES     := 14

check-clock: $(BUILD)/cts.def
	python3 scripts/clock_report.py flow/$(BLOCK)/clock.tcl $(BUILD)/reports/cts $(MEMORIES) $(CLOCK_SCENES)

# The report must refuse a tree over its limits, a memory off its flops'
# leaves, and a scene whose report is missing or can't be read.
test-clock-report:
	@mkdir -p $(BUILD)
	@if python3 scripts/clock_report.py flow/$(BLOCK)/clock.tcl tests/cases/clock_bad/cts 3 $(CLOCK_SCENES) > $(BUILD)/clock_bad.log 2>&1; then \
	    echo "clock_report passed a bad tree"; exit 1; fi
	@for reason in "insertion" "skew" "missing" "unparsed" "no leaf" "ahead"; do \
	    grep -q "FAIL.*$$reason" $(BUILD)/clock_bad.log || { cat $(BUILD)/clock_bad.log; echo "clock_report missed: $$reason"; exit 1; }; done
	@echo "clock_report refused the bad tree for every reason"

# Protocol models, outside CI
include murphi/model.mk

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
# the stage's chain report; a report with one length off must fail.
SCAN_STAGE   ?= place
SCAN_NETLIST  = $(BUILD)/$(SCAN_STAGE).v
scan_lengths  = $(shell awk 'NR > 1 { printf "+len%d=%d ", $$1, $$2 }' $(1))

$(BUILD)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	BLOCK=$(BLOCK) STAGE=$* $(LAYOUT_RUN) scripts/write_netlist.tcl > $(LOGS)/netlist_$*.log 2>&1 || { tail -20 $(LOGS)/netlist_$*.log; exit 1; }

scan-check: $(SCAN_NETLIST)
	@mkdir -p build/scan
	@test -s $(BUILD)/reports/$(SCAN_STAGE).chains || { echo "no chain report for $(SCAN_STAGE)"; exit 1; }
	$(call SIMULATE_NETLIST,tests/scan/atl_scan.f,$(SCAN_NETLIST),atl_scan_tb,$(call scan_lengths,$(BUILD)/reports/$(SCAN_STAGE).chains)) > build/scan/$(SCAN_STAGE).log 2>&1 || { tail -20 build/scan/$(SCAN_STAGE).log; exit 1; }
	@grep "SCAN PASS" build/scan/$(SCAN_STAGE).log
	@if $(call SIMULATE_NETLIST,tests/scan/atl_scan.f,$(SCAN_NETLIST),atl_scan_tb,$(call scan_lengths,tests/cases/scan_chains_bad.txt)) > build/scan/bad.log 2>&1; then \
	    echo "scan check passed a wrong chain length"; exit 1; fi
	@grep -q "chain 3 cycle" build/scan/bad.log
	@echo "scan check refused a wrong chain length"

early: $(BUILD)/place.def
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place.def --out build/signoff-early

# ------------------------------------------------------------------------------
# Pictures and housekeeping
# ------------------------------------------------------------------------------

STAGE ?= place
image: $(BUILD)/$(STAGE).def
	BLOCK=$(BLOCK) STAGE=$(STAGE) IMAGE=$(CURDIR)/$(BUILD)/$(STAGE).png QT_QPA_PLATFORM=offscreen openroad -exit flow/lib/image.tcl > $(LOGS)/image.log 2>&1

versions:
	@echo "$(SYNTHESIS_VERSION)"
	@echo "$(LAYOUT_VERSION)"
	@echo "$(SIMULATOR_VERSION)"
	@echo "$(EQUIVALENCE_VERSION)"


clean:
	rm -rf $(BUILD)

FORCE:
