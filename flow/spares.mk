# ==============================================================================
# spares.mk
# Checks and picture of the base's spare islands
# ==============================================================================

SPARES_STAGE ?= final
SPARES_LEF   := $(PLATFORM)/lef/$(MEMORY).lef

.PHONY: check-spares test-check-spares spares-map doc-spares

# Every spare cell against its rules, with the population table.
check-spares: $(BUILD)/$(SPARES_STAGE).def
	python3 scripts/check_spares.py $< $(BUILD)/$(SPARES_STAGE).settings --lef $(SPARES_LEF)

# Copies of the routed DEF with one fault each must be refused for it: a
# spare gate's output on a net, a flop's data off its tie net, and a spare
# moved onto word 0's pin edge.
SPARES_CASES := output:"output" data:"data on" edge:"pin edge"

test-check-spares: $(BUILD)/$(SPARES_STAGE).def
	@mkdir -p build/spares
	@for case in $(SPARES_CASES); do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    python3 tests/cases/spares/make_bad.py $$name $< build/spares/$$name.def || exit 1; \
	    if python3 scripts/check_spares.py build/spares/$$name.def $(BUILD)/$(SPARES_STAGE).settings --lef $(SPARES_LEF) > build/spares/$$name.log 2>&1; then \
	        echo "check_spares passed the $$name copy"; exit 1; fi; \
	    grep -q "FAIL.*$$reason" build/spares/$$name.log || { tail -5 build/spares/$$name.log; echo "check_spares missed: $$name"; exit 1; }; \
	    rm -f build/spares/$$name.def; done
	@echo "check_spares refused every bad copy"

# The island map of the specification, as SVG, and its picture.
spares-map: $(BUILD)/$(SPARES_STAGE).def
	python3 scripts/spares_map.py --def $< --lef $(SPARES_LEF) --title "$(BLOCK) spare islands, $(SPARES_STAGE)" \
	    --out $(BUILD)/spares.svg --table $(BUILD)/reports/spares.islands

doc-spares: spares-map
	convert -font DejaVu-Sans $(BUILD)/spares.svg -resize 900x doc/images/atl_spares.png
