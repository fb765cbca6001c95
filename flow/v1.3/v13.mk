# ============================================================================
# v13.mk : release 1.3, bounded fills and map-in free of fab_rq
# ============================================================================

# Release 1.3 is the 1.1 design with the slice and the top changed. Its RTL,
# bench and model are patches applied to copies of release 1.1's.
V13_SOURCE := $(PATCHED)/v1.3
V13_BUILD  := $(FLOW_BUILD)/v13

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(eval $(call PATCHED_COPY,$(V13_SOURCE)/rtl,$(V11_SOURCE)/rtl,eco/v1.3/rtl.patch))
$(eval $(call PATCHED_COPY,$(V13_SOURCE)/tb,$(V11_SOURCE)/tb,eco/v1.3/bench.patch))
$(eval $(call PATCHED_COPY,$(V13_SOURCE)/model,$(V11_SOURCE)/model,eco/v1.3/model.patch))

.PHONY: v13-sources
v13-sources: $(V13_SOURCE)/rtl.done $(V13_SOURCE)/tb.done $(V13_SOURCE)/model.done

# ----------------------------------------------------------------------------
# Bench, mutants and model
# ----------------------------------------------------------------------------

V13_TEST_OUT := $(SIGNOFF_OUT)/l2p_top_v13.test

.PHONY: v13-test v13-cases v13-mutants model-v13
v13-test: v13-sources
	$(SIGNOFF) signoff/l2p_top_v13.toml --only lock,design,bench,coverage --out $(V13_TEST_OUT)

# The directed runs of release 1.3 that sign-off's bench list leaves out
V13_CASES     := update_bound bank_turn
V13_CASES_RUN := $(V13_BUILD)/cases

v13-cases: v13-sources
	$(call BENCH_FILE_LIST,$(V13_CASES_RUN),$(V13_SOURCE)/rtl,$(V13_SOURCE)/tb)
	for test in $(V13_CASES); do \
	  $(SIMULATE) l2p_tb $(V13_CASES_RUN)/files.f $(V13_CASES_RUN)/$$test.log +test=$$test || \
	    { grep "BENCH FAIL" $(V13_CASES_RUN)/$$test.log | head -8; exit 1; }; \
	  tail -1 $(V13_CASES_RUN)/$$test.log; \
	done

v13-mutants: v13-sources
	$(SIGNOFF) signoff/l2p_top_v13.toml --only mutants --out $(SIGNOFF_OUT)/l2p_top_v13.mutants

model-v13: $(V13_SOURCE)/model.done
	MODEL_OUT=$(abspath $(V13_BUILD)/model_out) bash $(V13_SOURCE)/model/run.sh
