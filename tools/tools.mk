# ==============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ==============================================================================

# Every tool runs on a pinned thread count, so that runs repeat exactly.
THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIS         := gatesyn
SYNTHESIS_SCRIPT  := tools/synth.tcl
SYNTHESIS_RUN      = THREADS=$(THREADS) $(SYNTHESIS) $(SYNTHESIS_SCRIPT)
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT            := laypnr
LAYOUT_HOOKS      := tools/layout_hooks.tcl
LAYOUT_RUN         = THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -exit
LAYOUT_VERSION    := $(shell $(LAYOUT) --version 2>/dev/null)

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIMULATOR         := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)

EQUIVALENCE         := eqcheck
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)

# Four-state simulation of a file list with a given top, from the
# repository root: $(call SIMULATE_4STATE,FILE_LIST,TOP,PLUSARGS)
SIMULATE_4STATE = $(SIMULATOR) sim -f $(1) --top $(2) $(3)

# A bench run of a file list on one thread, for runs side by side:
# $(call SIMULATE_BENCH,FILE_LIST,TOP,PLUSARGS)
SIMULATE_BENCH = $(SIMULATOR) sim --threads 1 --build-threads 1 -f $(1) --top $(2) $(3)

# Four-state simulation of a netlist with the kit's cell models and no
# timing checks: $(call SIMULATE_NETLIST,FILE_LIST,NETLIST,TOP,PLUSARGS)
SIMULATE_NETLIST = $(SIMULATOR) sim -nospecify -f $(1) $(2) --top $(3) $(4)

# Four-state simulation of a netlist with SDF delays on one scope and every
# timing check on, each violation written to a report. Negative limits act,
# and notifiers stay at rest, so a violation is reported and the flop takes
# the value that its delayed inputs give, without an X:
# $(call SIMULATE_TIMED,FILE_LIST,NETLIST,TOP,SCOPE,SDF,REPORT,THREADS,PLUSARGS)
SIMULATE_TIMED = $(SIMULATOR) sim --threads $(7) --build-threads $(7) -f $(1) $(2) --top $(3) \
                 -sdf max:$(4)=$(5) +neg_tchk -tchk_report $(6) $(8)

# The judge of a timed run's report and log, and the maker of its bad inputs
TIMING_CHECK = python3 tools/timing_check.py
TIMING_BAD   = python3 tools/timing_bad.py
