# ==============================================================================
# views.mk
# Hand-off views of a routed revision and their read-back
# ==============================================================================

REV_BUILD ?= build/atl
VIEWS_DIR ?= build/views/atl
VIEW_CONSTRAINTS ?= constraints

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_MODEL_MODE := func
VIEW_THREADS := 2

# The routed database is taken as it stands. Its absolute path matches none
# of the stage rules, so building views never reruns the layout.
VIEW_INPUT   := $(abspath $(REV_BUILD))
VIEW_SCRIPTS := flow/lib/views.tcl flow/lib/common.tcl $(SETUP)
VIEW_LOGS    := $(VIEWS_DIR)/logs
VIEW_SESSION  = BLOCK=$(BLOCK) BUILD_DIR=$(REV_BUILD) $(LAYOUT_RUN) flow/lib/views.tcl

VIEW_LEF       := $(VIEWS_DIR)/$(BLOCK).lef
VIEW_NETLIST   := $(VIEWS_DIR)/$(BLOCK).v
VIEW_PG        := $(VIEWS_DIR)/$(BLOCK)_pg.v
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(BLOCK)_$(mode).sdc)
VIEW_LIBERTY   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)
VIEW_SPEF      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).spef)
VIEW_PORTS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/ports_$(corner).txt)
VIEW_FILES     := $(VIEWS_DIR)/$(BLOCK).gds $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC_FILES)

.PHONY: views check-views test-check-views integration-tables views-all check-views-all

# Both revisions: the base and the ECO on its routed copy
views-all:
	$(MAKE) views
	$(MAKE) views REV_BUILD=build/$(BLOCK)_eco VIEWS_DIR=build/views/$(BLOCK)_eco

check-views-all:
	$(MAKE) check-views
	$(MAKE) check-views REV_BUILD=build/$(BLOCK)_eco VIEWS_DIR=build/views/$(BLOCK)_eco

$(VIEWS_DIR)/%: THREADS := $(VIEW_THREADS)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Copies of the layout and the extraction
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/$(BLOCK).gds: $(VIEW_INPUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK)_%.spef: $(VIEW_INPUT)/final.%.spef
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/$(BLOCK)_%.sdc: $(VIEW_CONSTRAINTS)/$(BLOCK)_%.sdc $(VIEW_CONSTRAINTS)/$(BLOCK)_common.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_sdc.tcl $* $< $@

# ------------------------------------------------------------------------------
# Abstract, netlists and timing models
# ------------------------------------------------------------------------------

$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG) &: $(VIEW_INPUT)/final.odb $(VIEW_SCRIPTS) scripts/check_views.py
	@mkdir -p $(VIEW_LOGS)
	VIEW=abstract VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_PG_NETLIST=$(VIEW_PG) $(VIEW_SESSION) \
	    > $(VIEW_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }
	python3 scripts/check_views.py --top $(BLOCK) --lef $(VIEW_LEF) --netlist $(VIEW_NETLIST) \
	    || { rm -f $(VIEW_LEF); exit 1; }

# Each corner in a session of its own, from the constraints without drivers.
$(VIEWS_DIR)/$(BLOCK)_%.lib: $(VIEW_INPUT)/final.odb $(VIEW_INPUT)/final.%.spef $(VIEWS_DIR)/$(BLOCK)_$(VIEW_MODEL_MODE).sdc $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW=model CORNER=$* VIEW_SDC=$(VIEWS_DIR)/$(BLOCK)_$(VIEW_MODEL_MODE).sdc VIEW_LIBERTY=$@ $(VIEW_SESSION) \
	    > $(VIEW_LOGS)/model_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/model_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# The block's own port timing at each corner, in a second session, for the
# comparison with the models.
$(VIEWS_DIR)/check/ports_%.txt: $(VIEW_INPUT)/final.odb $(VIEW_INPUT)/final.%.spef $(VIEWS_DIR)/$(BLOCK)_$(VIEW_MODEL_MODE).sdc $(VIEW_SCRIPTS)
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW=ports CORNER=$* VIEW_SDC=$(VIEWS_DIR)/$(BLOCK)_$(VIEW_MODEL_MODE).sdc VIEW_PORTS=$@ $(VIEW_SESSION) \
	    > $(VIEW_LOGS)/ports_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/ports_$*.log; exit 1; }

VIEW_CHECK = python3 scripts/check_views.py --top $(BLOCK) --model-sdc $(VIEWS_DIR)/$(BLOCK)_$(VIEW_MODEL_MODE).sdc

check-views: $(VIEW_FILES) $(VIEW_PORTS)
	$(VIEW_CHECK) --lef $(VIEW_LEF) --netlist $(VIEW_NETLIST) --sdc $(VIEW_SDC_FILES) \
	    --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(BLOCK)_$(corner).lib) \
	    --ports $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/check/ports_$(corner).txt)

# Copies of the views with one fault each must fail for every reason, and a
# cut model or a missing corner must fail as unread.
VIEW_BAD := $(VIEWS_DIR)/bad

test-check-views: $(VIEW_FILES) $(VIEW_PORTS)
	python3 tests/views/make_bad.py $(VIEWS_DIR) $(VIEW_BAD)
	@if $(VIEW_CHECK) --lef $(VIEW_BAD)/$(BLOCK).lef --netlist $(VIEW_NETLIST) --sdc $(VIEW_BAD)/$(BLOCK)_func.sdc \
	    --liberty slow=$(VIEW_BAD)/$(BLOCK)_slow.lib --ports slow=$(VIEWS_DIR)/check/ports_slow.txt > $(VIEW_BAD)/faults.log 2>&1; then \
	    echo "check_views passed views with faults"; exit 1; fi
	@for reason in "pin missing" "is OUTPUT" "has no port" "supply pin VSS lies on" "on TopMetal2" "tri_valid setup rise" \
	    "names a path into /opt" "holds set_driving_cell"; do \
	    grep -q "FAIL.*$$reason" $(VIEW_BAD)/faults.log || { cat $(VIEW_BAD)/faults.log; echo "check_views missed: $$reason"; exit 1; }; done
	@if $(VIEW_CHECK) --lef $(VIEW_LEF) --netlist $(VIEW_NETLIST) --liberty slow=$(VIEW_BAD)/$(BLOCK)_cut.lib \
	    --ports slow=$(VIEWS_DIR)/check/ports_slow.txt > $(VIEW_BAD)/cut.log 2>&1; then \
	    echo "check_views passed a cut model"; exit 1; fi
	@grep -q "FAIL unparsed Liberty" $(VIEW_BAD)/cut.log || { cat $(VIEW_BAD)/cut.log; exit 1; }
	@if $(VIEW_CHECK) --lef $(VIEW_LEF) --netlist $(VIEW_NETLIST) --liberty slow=$(VIEWS_DIR)/$(BLOCK)_slow.lib \
	    --ports slow=$(VIEW_BAD)/ports_missing.txt > $(VIEW_BAD)/missing.log 2>&1; then \
	    echo "check_views passed a missing port timing file"; exit 1; fi
	@grep -q "FAIL missing port timing" $(VIEW_BAD)/missing.log || { cat $(VIEW_BAD)/missing.log; exit 1; }
	@echo "check_views refused the faulty views for every reason, a cut model and a missing file"

# ------------------------------------------------------------------------------
# Datasheet tables
# ------------------------------------------------------------------------------

# Rewrites the generated tables of the integration datasheet from a run's
# reports and views.
INTEGRATION_RUN ?= route-03 at commit 4c78b65

integration-tables: $(VIEW_LEF) $(VIEW_LIBERTY)
	python3 scripts/integration_tables.py --reports $(REV_BUILD)/reports --lef $(VIEW_LEF) --top $(BLOCK) \
	    --run "$(INTEGRATION_RUN)" --update doc/integration.rst
