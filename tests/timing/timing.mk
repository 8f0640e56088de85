# ==============================================================================
# timing.mk
# Timed netlist runs of the reset crossings
# ==============================================================================

# BUILD may be any layout folder. TIMING_TREE holds the bench's model/ and tb/,
# build/eco/src for the ECO revision (reset-timing-eco).
TIMING_BUILD   ?= $(BUILD)

# The slow corner: its flops have the widest setup and hold windows, and the
# layout's hold margin is largest there (+0.154 ns in the final report of the
# fixed release, +0.041 ns at the fast corner), so no ordinary path shows a
# violation and the swept resets meet the widest windows.
TIMING_CORNER  ?= slow
TIMING_TREE    ?= .
TIMING_THREADS ?= 2
TIMING_LIMIT   ?= 3000
TIMING_SWEEP   ?= +sweep_from=-5.0 +sweep_to=4.0 +sweep_step=0.025
TIMING_RUNS    := timed_status_reset timed_ring_reset
TIMING_RULES   := tests/timing/crossings.txt
TIMING_LIST    := tests/timing/atl_timed.f
TIMING_OUT     ?= build/timing/$(subst /,-,$(patsubst /%,%,$(abspath $(TIMING_BUILD))))
TIMING_SDF      = $(TIMING_OUT)/final.$(TIMING_CORNER).sdf

.PHONY: reset-timing reset-timing-eco test-reset-timing

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

# The layout's files are only read, and are no prerequisites, so that no rule
# of the layout is started for a folder of another build.
$(TIMING_OUT)/sdf.stamp: FORCE
	@test -s $(TIMING_BUILD)/final.v && test -s $(TIMING_BUILD)/final.$(TIMING_CORNER).spef \
	    || { echo "reset-timing: no final.v and final.$(TIMING_CORNER).spef in $(TIMING_BUILD)"; exit 1; }
	$(call stamp,$(TIMING_BUILD)/final.v $(TIMING_BUILD)/final.$(TIMING_CORNER).spef scripts/write_sdf.tcl flow/$(BLOCK)/setup.tcl $(SDC),$(TIMING_CORNER))

$(TIMING_SDF): $(TIMING_OUT)/sdf.stamp
	NETLIST_DIR=$(TIMING_BUILD) CORNER=$(TIMING_CORNER) SDF=$@ sta -no_splash -exit scripts/write_sdf.tcl > $(TIMING_OUT)/sdf.log 2>&1 \
	    || { tail -20 $(TIMING_OUT)/sdf.log; exit 1; }
	@grep "^write_sdf:" $(TIMING_OUT)/sdf.log

# ------------------------------------------------------------------------------
# Runs and judgement
# ------------------------------------------------------------------------------

# A run's exit status and seconds go to RUN.status, for the check to judge, so
# a failed or timed-out run does not stop the recipe.
$(TIMING_OUT)/%.log: $(TIMING_SDF) FORCE
	@rm -f $(@D)/$*.violations $(@D)/$*.status
	@start=$$(date +%s); \
	( cd $(TIMING_TREE) && timeout $(TIMING_LIMIT) $(call SIMULATE_TIMED,$(CURDIR)/$(TIMING_LIST),$(abspath $(TIMING_BUILD))/final.v,atl_tb,atl_tb.dut,$(abspath $(TIMING_SDF)),$(abspath $(@D))/$*.violations,$(TIMING_THREADS),+test=$* $(TIMING_SWEEP)) ) > $@.new 2>&1; \
	code=$$?; echo "$$code $$(( $$(date +%s) - start ))" > $(@D)/$*.status; mv -f $@.new $@
	@echo "$*: exit status and seconds $$(cat $(@D)/$*.status)"

reset-timing: $(foreach run,$(TIMING_RUNS),$(TIMING_OUT)/$(run).log)
	@status=0; for run in $(TIMING_RUNS); do \
	    $(TIMING_CHECK) --report $(TIMING_OUT)/$$run.violations --log $(TIMING_OUT)/$$run.log --status $(TIMING_OUT)/$$run.status \
	        --netlist $(TIMING_BUILD)/final.v --rules $(TIMING_RULES) > $(TIMING_OUT)/$$run.check 2>&1 || status=1; \
	    echo "== $$run"; grep -v "^allowed" $(TIMING_OUT)/$$run.check; done; \
	exit $$status

reset-timing-eco: $(ECO_SRC)/tree.done
	$(MAKE) reset-timing TIMING_BUILD=$(ECO_BUILD) TIMING_TREE=$(ECO_SRC)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# From the ring run of BUILD, which must have passed: a violation at the ring
# node's output, at a data synchronizer's second stage and at a reset
# synchronizer's second stage, an empty, a cut and a missing report, a failed
# bench, a time-out, a crash and a log without timing checks. The check must
# refuse each for its own reason.
TIMING_BAD_OUT = $(TIMING_OUT)/bad

test-reset-timing:
	@test -s $(TIMING_OUT)/timed_ring_reset.log || { echo "test-reset-timing: run make reset-timing BUILD=$(TIMING_BUILD) first"; exit 1; }
	@$(TIMING_CHECK) --report $(TIMING_OUT)/timed_ring_reset.violations --log $(TIMING_OUT)/timed_ring_reset.log \
	    --status $(TIMING_OUT)/timed_ring_reset.status --netlist $(TIMING_BUILD)/final.v --rules $(TIMING_RULES) > /dev/null \
	    || { echo "test-reset-timing: the ring run of $(TIMING_BUILD) does not pass, so it gives no bad inputs"; exit 1; }
	@$(TIMING_BAD) --report $(TIMING_OUT)/timed_ring_reset.violations --log $(TIMING_OUT)/timed_ring_reset.log \
	    --netlist $(TIMING_BUILD)/final.v --out $(TIMING_BAD_OUT)
	@for case in "violation:violation at u_ring.ring_out_data" "second:violation at u_ring.u_cfg_req_sync.q" \
	        "release:violation at u_core_reset.u_sync.q" "empty:unparsed" "truncated:unparsed" "missing:missing" \
	        "bench:bench failed" "timeout:timed out" "crash:crash" "unchecked:no timing check summary"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(TIMING_CHECK) --report $(TIMING_BAD_OUT)/$$name.violations --log $(TIMING_BAD_OUT)/$$name.log \
	            --status $(TIMING_BAD_OUT)/$$name.status --netlist $(TIMING_BUILD)/final.v --rules $(TIMING_RULES) \
	            > $(TIMING_BAD_OUT)/$$name.check 2>&1; then \
	        echo "timing_check passed the $$name input"; exit 1; fi; \
	    grep -q "FAIL.*$$reason" $(TIMING_BAD_OUT)/$$name.check \
	        || { grep -v "^allowed" $(TIMING_BAD_OUT)/$$name.check; echo "timing_check missed: $$reason"; exit 1; }; done
	@echo "timing_check refused every bad input"
