# ============================================================
# model.mk
# Model checking of the list protocol
# ============================================================

MURPHI_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(MURPHI_DIR)/../build/murphi
MURPHI_CHECK := sh $(MURPHI_DIR)/check_model.sh

.PHONY: model model-faults

# ------------------------------------------------------------
# Planned protocol
# ------------------------------------------------------------

model:
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_msgs.m $(MURPHI_BUILD) atl_msgs pass stuck
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_loop.m $(MURPHI_BUILD) atl_loop pass stuttering

# ------------------------------------------------------------
# Broken variants, each of which must give a counterexample
# ------------------------------------------------------------

model-faults:
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_msgs.m $(MURPHI_BUILD) msgs_split_append fail stuck APPEND_ATOMIC=false
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_msgs.m $(MURPHI_BUILD) msgs_flush_keeps_buckets fail stuck FLUSH_CLEARS=false
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_msgs.m $(MURPHI_BUILD) msgs_flush_ends_early fail stuck FLUSH_HOLDS=false
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_loop.m $(MURPHI_BUILD) loop_link_lag_2 fail stuttering LINK_LAG=2
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_loop.m $(MURPHI_BUILD) loop_credit_register fail stuttering CREDIT_SAME_CYCLE=false
	$(MURPHI_CHECK) $(MURPHI_DIR)/atl_loop.m $(MURPHI_BUILD) loop_walk_as_written fail stuttering SINGLE_LIST_NEXT=false
