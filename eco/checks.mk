# ==============================================================================
# checks.mk
# Own checks of the ECO revision's layout
# ==============================================================================

ECO_CHECKS := build/eco/checks

.PHONY: check-clock-eco test-clock-report-eco xcheck-eco scan-check-eco check-loop-delay-eco \
        test-check-loop-delay-eco check-tm2-eco signoff-eco

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The clock report on the ECO's final timing. The same reports with one
# scene's latency taken away must fail, as a report that can't be read.
check-clock-eco: $(ECO_BUILD)/final.def
	python3 scripts/clock_report.py flow/$(BLOCK)/clock.tcl $(ECO_BUILD)/reports/final $(MEMORIES) $(CLOCK_SCENES)

test-clock-report-eco: $(ECO_BUILD)/final.def
	@rm -rf $(ECO_CHECKS)/clock && mkdir -p $(ECO_CHECKS)/clock
	@cp $(ECO_BUILD)/reports/final.* $(ECO_CHECKS)/clock/
	@rm $(ECO_CHECKS)/clock/final.latency.func_fast
	@if python3 scripts/clock_report.py flow/$(BLOCK)/clock.tcl $(ECO_CHECKS)/clock/final $(MEMORIES) $(CLOCK_SCENES) \
	    > $(ECO_CHECKS)/clock/bad.log 2>&1; then echo "clock_report passed the ECO reports with a scene missing"; exit 1; fi
	@grep -q "FAIL.*func_fast.*missing" $(ECO_CHECKS)/clock/bad.log || { cat $(ECO_CHECKS)/clock/bad.log; exit 1; }
	@echo "clock_report refused the ECO reports with a scene missing"

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# The base bench on the patched RTL. The run without a reset must fail.
$(ECO_CHECKS)/atl_xcheck.f: tests/xcheck/atl_xcheck.f $(ECO_SRC)/tree.done
	@mkdir -p $(@D)
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $< > $@

xcheck-eco: $(ECO_CHECKS)/atl_xcheck.f
	$(call SIMULATE_4STATE,$<,atl_xcheck_tb,) > $(ECO_CHECKS)/xcheck_reset.log 2>&1 || { tail -20 $(ECO_CHECKS)/xcheck_reset.log; exit 1; }
	@grep -q "XCHECK PASS" $(ECO_CHECKS)/xcheck_reset.log
	@if $(call SIMULATE_4STATE,$<,atl_xcheck_tb,+no_reset) > $(ECO_CHECKS)/xcheck_no_reset.log 2>&1; then \
	    echo "xcheck passed the ECO revision without reset"; exit 1; fi
	@grep -q "unknown control output" $(ECO_CHECKS)/xcheck_no_reset.log
	@echo "xcheck: the ECO revision's controls known after reset, unknown without it"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Shift through every chain of the ECO netlist. The metal-only change keeps
# the base's chains, its spare flops included, so the base's lengths hold;
# the same lengths with chain 3 one flop longer must fail.
scan-check-eco: $(ECO_BUILD)/final.v
	@mkdir -p $(ECO_CHECKS)
	@test -s $(SCAN_CHAINS) || { echo "no chain report $(SCAN_CHAINS)"; exit 1; }
	$(call SIMULATE_NETLIST,tests/scan/atl_scan.f,$<,atl_scan_tb,$(call scan_lengths,$(SCAN_CHAINS))) \
	    > $(ECO_CHECKS)/scan.log 2>&1 || { tail -20 $(ECO_CHECKS)/scan.log; exit 1; }
	@grep "SCAN PASS" $(ECO_CHECKS)/scan.log
	@if $(call SIMULATE_NETLIST,tests/scan/atl_scan.f,$<,atl_scan_tb,$(call scan_wrong,$(SCAN_CHAINS))) \
	    > $(ECO_CHECKS)/scan_wrong.log 2>&1; then echo "scan check passed a wrong chain length on the ECO netlist"; exit 1; fi
	@grep -q "chain 3 cycle" $(ECO_CHECKS)/scan_wrong.log
	@echo "scan check refused a wrong chain length on the ECO netlist"

# ------------------------------------------------------------------------------
# Lane loops and TopMetal2
# ------------------------------------------------------------------------------

check-loop-delay-eco: $(ECO_BUILD)/final.v
	python3 scripts/check_loop_delay.py $<

test-check-loop-delay-eco: $(ECO_BUILD)/final.v
	@mkdir -p $(ECO_CHECKS)
	python3 tests/cases/loop_delay/make_bad.py $< $(ECO_CHECKS)/loop_bad.v
	@if python3 scripts/check_loop_delay.py $(ECO_CHECKS)/loop_bad.v > $(ECO_CHECKS)/loop_bad.log 2>&1; then \
	    echo "check_loop_delay passed a delay in the ECO netlist's loop"; exit 1; fi
	@grep -q "FAIL lane 0: .*bad_delay" $(ECO_CHECKS)/loop_bad.log || { cat $(ECO_CHECKS)/loop_bad.log; exit 1; }
	@echo "check_loop_delay refused the delay in lane 0's loop of the ECO netlist"

check-tm2-eco: $(ECO_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py $< --top $(BLOCK)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

ECO_OWN_CHECKS := check-clock-eco test-clock-report-eco check-tm2-eco check-loop-delay-eco test-check-loop-delay-eco \
                  xcheck-eco scan-check-eco equiv-eco test-equiv-eco test-eco-spare check-eco-route test-check-eco-route \
                  test-eco-splice mask-diff test-mask-diff reset-timing-eco

signoff-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	@status=0; \
	$(MAKE) -k $(ECO_OWN_CHECKS) || status=1; \
	signoff run signoff/$(BLOCK)_eco.toml --out build/signoff-eco || status=1; \
	exit $$status
