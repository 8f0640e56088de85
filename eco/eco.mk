# ==============================================================================
# eco.mk
# Source tree, bench and mutants of the ECO revision
# ==============================================================================

# The ECO revision's RTL, reference model and testbench are the base files
# with the patches in eco/ applied, in a copy under build/. The base files
# stay as they are.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f))

.PHONY: eco-src

eco-src: $(ECO_SRC)/tree.done

$(ECO_SRC)/tree.stamp: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) eco/eco.mk,)

$(ECO_SRC)/tree.done: $(ECO_SRC)/tree.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@touch $@

# ------------------------------------------------------------------------------
# Bench of the ECO revision
# ------------------------------------------------------------------------------

# Every run of eco/design.json on the patched tree, run from the tree's root,
# side by side with make -j. A run passes when it exits 0 and its log ends
# in BENCH PASS, as the sign-off bench judges it.
ECO_BENCH      := build/eco/bench
ECO_DESIGN     := eco/design.json
ECO_RUN_COUNT  := $(shell python3 -c 'import json; print(len(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
ECO_RUN_ARGS    = python3 -c 'import json, sys; print(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"][int(sys.argv[1]) - 1])'
ECO_RUN_LIMIT  := 300
ECO_RUNS       := $(foreach run,$(shell seq 1 $(ECO_RUN_COUNT)),$(ECO_BENCH)/run$(run).log)

.PHONY: eco-bench test-eco-bench eco-mutants test-eco-mutants eco-function

$(ECO_BENCH)/run%.log: $(ECO_SRC)/tree.done FORCE
	@mkdir -p $(@D)
	@args=$$($(ECO_RUN_ARGS) $*); start=$$(date +%s%N); \
	( cd $(ECO_SRC) && timeout $(ECO_RUN_LIMIT) $(call SIMULATE_BENCH,tb/atl_tb.f,atl_tb,$$args) ) > $@.new 2>&1; \
	code=$$?; echo "$$code $$(( ($$(date +%s%N) - start) / 1000000 )) $$args" > $(ECO_BENCH)/run$*.status; \
	mv -f $@.new $@

eco-bench: $(ECO_RUNS)
	@test -n "$(ECO_RUN_COUNT)" || { echo "$(ECO_DESIGN) lists no bench runs"; exit 1; }
	@passed=0; failed=0; \
	for run in $$(seq 1 $(ECO_RUN_COUNT)); do \
	    read code ms args < $(ECO_BENCH)/run$$run.status; \
	    if [ "$$code" = 0 ] && [ "$$(tail -n 1 $(ECO_BENCH)/run$$run.log)" = "BENCH PASS" ]; then \
	        verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf "%s  %6d ms  %s\n" $$verdict $$ms "$$args"; \
	    [ $$verdict = PASS ] || grep -m 3 -E "^ERROR|BENCH FAIL|rror" $(ECO_BENCH)/run$$run.log | sed 's/^/        /'; \
	done; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The ECO bench must refuse the base revision's RTL: its ID, its CTRL
# without CULL_EN and its spans of closed triangles.
test-eco-bench: $(ECO_SRC)/tree.done
	@mkdir -p $(ECO_BENCH)/base
	rm -rf $(ECO_BENCH)/base/rtl $(ECO_BENCH)/base/model $(ECO_BENCH)/base/tb
	cp -r rtl $(ECO_BENCH)/base/
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_BENCH)/base/
	@if ( cd $(ECO_BENCH)/base && timeout $(ECO_RUN_LIMIT) $(call SIMULATE_BENCH,tb/atl_tb.f,atl_tb,+test=cull) ) > $(ECO_BENCH)/base.log 2>&1; then \
	    echo "the ECO bench passed the base RTL"; exit 1; fi
	@for reason in "register 01 reads a1, expected a2" "register 00 reads 01, expected 03" "span mismatch"; do \
	    grep -q "$$reason" $(ECO_BENCH)/base.log || { tail -20 $(ECO_BENCH)/base.log; echo "the ECO bench missed: $$reason"; exit 1; }; done
	@echo "the ECO bench refused the base RTL for its ID, its CTRL and its spans"

# ------------------------------------------------------------------------------
# Mutants of the ECO logic
# ------------------------------------------------------------------------------

# Each mutant of eco/mutants.toml in a copy of the patched tree, on the ECO
# bench until a run fails. Run after eco-bench, which shows that every run
# passes with no mutant.
ECO_MUTANTS := build/eco/mutants
ECO_JOBS    ?= 3

eco-mutants: $(ECO_SRC)/tree.done
	python3 scripts/eco_mutants.py --mutants eco/mutants.toml --design $(ECO_DESIGN) --source $(ECO_SRC) \
	    --work $(ECO_MUTANTS) --jobs $(ECO_JOBS) --limit $(ECO_RUN_LIMIT) \
	    --simulate '$(call SIMULATE_BENCH,tb/atl_tb.f,atl_tb,)'

# A mutant that changes nothing must survive and fail the target, and one
# whose text is not in the RTL must be refused.
test-eco-mutants: $(ECO_SRC)/tree.done
	@mkdir -p $(ECO_MUTANTS)-test
	@printf '%s\n' '[[mutant]]' 'name = "unchanged"' 'area = "test"' 'file = "atl_ring.sv"' \
	    'from = "localparam logic [7:0] BLOCK_ID = 8'"'"'hA2;"' 'to = "localparam logic [7:0] BLOCK_ID = 8'"'"'hA2;"' \
	    '[[mutant]]' 'name = "absent"' 'area = "test"' 'file = "atl_ring.sv"' 'from = "no such text"' 'to = ""' \
	    > $(ECO_MUTANTS)-test/mutants.toml
	@if python3 scripts/eco_mutants.py --mutants $(ECO_MUTANTS)-test/mutants.toml --design $(ECO_DESIGN) --source $(ECO_SRC) \
	    --work $(ECO_MUTANTS)-test --jobs $(ECO_JOBS) --limit $(ECO_RUN_LIMIT) \
	    --simulate '$(call SIMULATE_BENCH,tb/atl_tb.f,atl_tb,)' > $(ECO_MUTANTS)-test/run.log 2>&1; then \
	    echo "eco_mutants passed a mutant that changes nothing"; exit 1; fi
	@grep -Eq "^SURVIVED +unchanged" $(ECO_MUTANTS)-test/run.log && grep -Eq "^UNPLANTED +absent" $(ECO_MUTANTS)-test/run.log \
	    || { cat $(ECO_MUTANTS)-test/run.log; echo "eco_mutants judged the test mutants wrongly"; exit 1; }
	@echo "eco_mutants failed on a survivor and refused a mutant it could not plant"

# Sign-off of the ECO sources: design, bench, coverage and the drawn mutants
eco-function: $(ECO_SRC)/tree.done
	signoff run signoff/atl_eco.toml -j $(ECO_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-eco-function
