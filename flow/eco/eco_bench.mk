# ============================================================================
# eco_bench.mk : ECO bench, pipeline model and their checks
# ============================================================================

# The frozen bench and models stay as they are. The ECO's reference model,
# its eco_merge run and its pipeline model are patches that make applies
# to copies in patched/eco, beside the ECO RTL. The runs on them write
# under build/eco.

ECO_BENCH_PATCH := eco/bench.patch
ECO_MODEL_PATCH := eco/model.patch
ECO_BENCH_OUT   := $(SIGNOFF_OUT)/l2p_top_eco.test
ECO_RUNS        := $(FLOW_BUILD)/eco

$(eval $(call PATCHED_COPY,$(ECO_SOURCE)/tb,tb,$(ECO_BENCH_PATCH)))
$(eval $(call PATCHED_COPY,$(ECO_SOURCE)/model,model,$(ECO_MODEL_PATCH)))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/rtl.done $(ECO_SOURCE)/tb.done $(ECO_SOURCE)/model.done

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The ECO bench on the ECO RTL, as sign-off runs it, then the eco_merge run
# on the frozen RTL, which must fail on a stale write-back.
ECO_FROZEN_RUN := $(ECO_RUNS)/frozen_rtl_eco_merge
ECO_FROZEN_LIST = $(ECO_FROZEN_RUN)/files.f

.PHONY: eco-test eco-merge-frozen
eco-test: $(ECO_SOURCE)/rtl.done $(ECO_SOURCE)/tb.done
	$(SIGNOFF) signoff/l2p_top_eco.toml --only lock,design,bench,coverage --out $(ECO_BENCH_OUT)

eco-merge-frozen: $(ECO_SOURCE)/tb.done
	mkdir -p $(ECO_FROZEN_RUN)
	sed -e 's#^tb/#$(ECO_SOURCE)/tb/#' -e 's#^+incdir+tb#+incdir+$(ECO_SOURCE)/tb#' $(ECO_SOURCE)/tb/l2p_tb.f > $(ECO_FROZEN_LIST)
	grep -q "$(ECO_SOURCE)/tb/l2p_tb.sv" $(ECO_FROZEN_LIST)
	@if $(SIMULATE) l2p_tb $(ECO_FROZEN_LIST) $(ECO_FROZEN_RUN)/eco_merge.log +test=eco_merge; then \
	  echo "eco-merge-frozen: the frozen RTL passed the eco_merge run"; exit 1; \
	fi
	grep "stale write-back" $(ECO_FROZEN_RUN)/eco_merge.log | head -3
	grep "^BENCH FAIL [0-9]* checks failed" $(ECO_FROZEN_RUN)/eco_merge.log
	@echo "eco-merge-frozen: the frozen RTL fails the eco_merge run, as it must"

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------

# The ECO's slice pipeline model, with its stale write-back refuted on the
# frozen fill path (outside CI, like make model)
.PHONY: model-eco
model-eco: $(ECO_SOURCE)/model.done
	MODELS=pipeline MODEL_OUT=$(abspath $(ECO_RUNS)/model_out) bash $(ECO_SOURCE)/model/run.sh
