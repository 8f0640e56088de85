# ==============================================================================
# masks.mk
# Mask change list of the ECO revision against the base
# ==============================================================================

MASK_BASE     := $(BUILD)/final.gds
MASK_REVISION := $(ECO_BUILD)/final.gds
MASK_REPORT   := $(ECO_BUILD)/reports/mask_changes.txt
MASK_TESTS    := build/masks
MASK_LAYERS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS  := 4
MASK_DIFF      = $(PYTHON_EXE) scripts/mask_diff.py --top $(BLOCK) --layers $(MASK_LAYERS) --threads $(MASK_THREADS)

.PHONY: mask-diff test-mask-diff

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

# A metal-only revision reuses the base's front-end masks, so a change on a
# front-end layer fails.
mask-diff: $(MASK_BASE) $(MASK_REVISION)
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_DIFF) $(MASK_BASE) $(MASK_REVISION) --out $(MASK_REPORT)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The base with one cell moved by a site must fail on a front-end layer, as
# must layers that the kit doesn't name or class and files that can't be
# read. An exact copy of the base must pass.
test-mask-diff: $(MASK_BASE)
	@rm -rf $(MASK_TESTS) && mkdir -p $(MASK_TESTS)
	$(PYTHON_EXE) tests/cases/mask_diff/make_bad.py $(MASK_BASE) $(MASK_TESTS)/moved.gds $(MASK_TESTS)/layers.gds
	@if $(MASK_DIFF) $(MASK_BASE) $(MASK_TESTS)/moved.gds > $(MASK_TESTS)/moved.log 2>&1; then \
	    echo "mask_diff passed a moved cell"; exit 1; fi
	@grep -q "FAIL front-end differs on .*Activ" $(MASK_TESTS)/moved.log || { cat $(MASK_TESTS)/moved.log; exit 1; }
	@if $(MASK_DIFF) $(MASK_TESTS)/layers.gds $(MASK_TESTS)/layers.gds > $(MASK_TESTS)/layers.log 2>&1; then \
	    echo "mask_diff passed layers without a name or class"; exit 1; fi
	@grep -q "FAIL .*table: 255/0.* no class for 99/0" $(MASK_TESTS)/layers.log || { cat $(MASK_TESTS)/layers.log; exit 1; }
	@head -c 1000000 $(MASK_BASE) > $(MASK_TESTS)/cut.gds
	@for file in cut missing; do \
	    if $(MASK_DIFF) $(MASK_BASE) $(MASK_TESTS)/$$file.gds > $(MASK_TESTS)/$$file.log 2>&1; then \
	        echo "mask_diff passed the $$file file"; exit 1; fi; \
	    grep -q "FAIL cannot read $(MASK_TESTS)/$$file.gds" $(MASK_TESTS)/$$file.log || { cat $(MASK_TESTS)/$$file.log; exit 1; }; done
	@cp $(MASK_BASE) $(MASK_TESTS)/copy.gds
	@$(MASK_DIFF) $(MASK_BASE) $(MASK_TESTS)/copy.gds > $(MASK_TESTS)/copy.log 2>&1 \
	    || { cat $(MASK_TESTS)/copy.log; echo "mask_diff failed an exact copy of the base"; exit 1; }
	@grep -q "PASS front-end same" $(MASK_TESTS)/copy.log || { cat $(MASK_TESTS)/copy.log; exit 1; }
	@grep -h "^mask_diff: [PF]" $(MASK_TESTS)/*.log
	@echo "mask_diff refused the moved cell, the odd layers and the unreadable files, and passed the copy"
