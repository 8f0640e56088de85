# ==============================================================================
# route.mk
# Route of a metal-only change around held wiring
# ==============================================================================

# The changed nets of a metal-only change are routed in a session of their
# own, in which every other net is held as special wiring, and their wiring
# is then put into the patched DEF. Every other net, the clock nets first,
# and every cell must then equal the base's. The patched DEF, the list of
# changed nets and the base DEF may be given on the command line.
ECO_HELD         ?= $(ECO_BUILD)/held_route
ECO_HELD_PATCHED ?= $(ECO_BUILD)/eco_edit.def
ECO_HELD_NETS    ?= $(ECO_BUILD)/eco_edit.nets
ECO_HELD_BASE    ?= $(BUILD)/final.def

ECO_HELD_FLOW  := flow/lib/common.tcl flow/lib/eco_route.tcl $(SETUP) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS)
ECO_HELD_RENAMED ?= $(ECO_BUILD)/eco_edit.renamed
ECO_HELD_CHECK  = python3 scripts/eco_splice.py --base $(ECO_HELD_BASE) --nets $(ECO_HELD)/changed.nets --renamed $(ECO_HELD_RENAMED)

.PHONY: eco-held-route test-eco-splice check-eco-route test-check-eco-route

eco-held-route: $(ECO_HELD)/final.def

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------

$(ECO_HELD)/route.stamp: $(ECO_HELD_PATCHED) $(ECO_HELD_NETS) FORCE
	$(call stamp,$(ECO_HELD_PATCHED) $(ECO_HELD_NETS) $(ECO_HELD_FLOW),$(LAYOUT_VERSION) $(ECO_THREADS))

# A round that leaves violations against held signal nets releases those
# nets to the next, which routes them with the change and the router's
# seed of its number; at most four rounds. The released nets join the
# changed nets of the comparison. Where every round leaves violations and
# no other fault, the round with the fewest goes on, and check-eco-route
# judges it.
ECO_HELD_ROUNDS := 4

$(ECO_HELD)/routed.def $(ECO_HELD)/changed.nets &: $(ECO_HELD)/route.stamp
	@mkdir -p $(ECO_HELD)/logs $(ECO_HELD)/reports $(ECO_HELD)/best
	@rm -f $(ECO_HELD)/released.nets $(ECO_HELD)/changed.nets $(ECO_HELD)/best/*; touch $(ECO_HELD)/released.nets
	@for round in $$(seq 1 $(ECO_HELD_ROUNDS)); do \
	    rm -f $(ECO_HELD)/reports/eco_route.blockers $(ECO_HELD)/reports/eco_route.status; \
	    echo "held route, round $$round, $$(wc -l < $(ECO_HELD)/released.nets) nets released"; \
	    if BLOCK=$(BLOCK) BUILD_DIR=$(ECO_HELD) ECO_PATCHED_DEF=$(ECO_HELD_PATCHED) ECO_NETS=$(ECO_HELD_NETS) ECO_RELEASE=$(ECO_HELD)/released.nets ECO_ROUTE_SEED=$$round \
	        ECO_ROUTED_DEF=$(ECO_HELD)/routed.def $(ECO_LAYOUT_RUN) flow/lib/eco_route.tcl > $(ECO_HELD)/logs/eco_route.$$round.log 2>&1; then \
	        cat $(ECO_HELD_NETS) $(ECO_HELD)/released.nets > $(ECO_HELD)/changed.nets; exit 0; fi; \
	    test -s $(ECO_HELD)/reports/eco_route.status || { tail -20 $(ECO_HELD)/logs/eco_route.$$round.log; exit 1; }; \
	    read word violations word moved word unrouted < $(ECO_HELD)/reports/eco_route.status; \
	    if [ "$$moved" = 0 ] && [ "$$unrouted" = 0 ]; then \
	        best=$$(cat $(ECO_HELD)/best/violations 2>/dev/null || echo 1000000); \
	        if [ "$$violations" -lt "$$best" ]; then \
	            cp $(ECO_HELD)/routed.def $(ECO_HELD)/reports/eco_route.report $(ECO_HELD)/reports/eco_route.drc $(ECO_HELD)/best/; \
	            cp $(ECO_HELD)/released.nets $(ECO_HELD)/best/released.nets; echo $$violations > $(ECO_HELD)/best/violations; fi; fi; \
	    cat $(ECO_HELD)/reports/eco_route.blockers >> $(ECO_HELD)/released.nets; \
	done; \
	test -s $(ECO_HELD)/best/violations || { tail -5 $(ECO_HELD)/logs/eco_route.$(ECO_HELD_ROUNDS).log; exit 1; }; \
	cp $(ECO_HELD)/best/routed.def $(ECO_HELD)/routed.def; \
	cp $(ECO_HELD)/best/eco_route.report $(ECO_HELD)/best/eco_route.drc $(ECO_HELD)/reports/; \
	cat $(ECO_HELD_NETS) $(ECO_HELD)/best/released.nets > $(ECO_HELD)/changed.nets; \
	echo "held route: $$(cat $(ECO_HELD)/best/violations) router violations left after $(ECO_HELD_ROUNDS) rounds, for check-eco-route"

# The held route's report: no router violation, no held net moved; and the
# fix's route, where the fix changed a net.
check-eco-route: $(ECO_HELD)/routed.def
	python3 scripts/check_eco_route.py $(ECO_HELD)/reports/eco_route.report
	@ls -d $(ECO_BUILD)/fix/pass1 > /dev/null 2>&1 || { echo "check_eco_route: no fix pass in $(ECO_BUILD)"; exit 1; }
	@for dir in $(ECO_BUILD)/fix/pass*; do \
	    if [ -s $$dir/eco_fix.nets ]; then python3 scripts/check_eco_route.py $$dir/held_route/reports/eco_route.report || exit 1; \
	    else echo "check_eco_route: $$(basename $$dir) of the fix changed no net"; fi; done

# A copy of the report with one violation must fail, as one without its
# figures.
test-check-eco-route: $(ECO_HELD)/routed.def
	@mkdir -p $(ECO_HELD)/bad
	@sed 's/^router_violations .*/router_violations      1/' $(ECO_HELD)/reports/eco_route.report > $(ECO_HELD)/bad/violations.report
	@grep -v "^held_nets_moved" $(ECO_HELD)/reports/eco_route.report > $(ECO_HELD)/bad/missing.report
	@for case in violations:"router violations" missing:"missing"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/check_eco_route.py $(ECO_HELD)/bad/$$name.report > $(ECO_HELD)/bad/$$name.log 2>&1; then \
	        echo "check_eco_route passed the $$name report"; exit 1; fi; \
	    grep -q "FAIL.*$$reason" $(ECO_HELD)/bad/$$name.log || { cat $(ECO_HELD)/bad/$$name.log; exit 1; }; done
	@echo "check_eco_route refused both bad reports"

# ------------------------------------------------------------------------------
# Splice and comparison with the base
# ------------------------------------------------------------------------------

$(ECO_HELD)/splice.stamp: $(ECO_HELD)/routed.def FORCE
	$(call stamp,$(ECO_HELD)/routed.def $(ECO_HELD)/changed.nets $(ECO_HELD_PATCHED) $(ECO_HELD_RENAMED) $(ECO_HELD_BASE) scripts/eco_splice.py,)

$(ECO_HELD)/final.def: $(ECO_HELD)/splice.stamp
	$(ECO_HELD_CHECK) --patched $(ECO_HELD_PATCHED) --routed $(ECO_HELD)/routed.def --final $@ > $(ECO_HELD)/reports/eco_splice.report 2>&1 \
	    || { cat $(ECO_HELD)/reports/eco_splice.report; rm -f $@; exit 1; }
	@cat $(ECO_HELD)/reports/eco_route.report $(ECO_HELD)/reports/eco_splice.report

# Copies of the final DEF with one fault each must be refused, and for that
# fault: a point of a signal and of a clock net's wire one track over, a
# cell one site over, a net left out, a line cut short and no cells.
ECO_SPLICE_CASES := signal:"FAIL signal net" clock:"FAIL clock net" cell:"FAIL component" \
                    missing:": missing" unparsed:"unparsed line" empty:"empty COMPONENTS"

test-eco-splice: $(ECO_HELD)/final.def
	@mkdir -p $(ECO_HELD)/bad
	@for case in $(ECO_SPLICE_CASES); do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    chosen=$$(python3 tests/cases/eco_splice/make_bad.py $$name $< $(ECO_HELD)/changed.nets $(ECO_HELD)/bad/$$name.def) || exit 1; \
	    if $(ECO_HELD_CHECK) --final $(ECO_HELD)/bad/$$name.def > $(ECO_HELD)/bad/$$name.log 2>&1; then \
	        echo "eco_splice passed the $$name copy"; exit 1; fi; \
	    grep -F "$$reason" $(ECO_HELD)/bad/$$name.log | grep -q -F -- "$$chosen" \
	        || { tail -20 $(ECO_HELD)/bad/$$name.log; echo "eco_splice missed the $$name fault on $$chosen"; exit 1; }; \
	    echo "eco_splice refused the $$name copy ($$chosen)"; \
	    rm -f $(ECO_HELD)/bad/$$name.def; done
