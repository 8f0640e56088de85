# ==============================================================================
# eco.mk
# Source tree of the ECO revision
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
