# ============================================================================
# seeds.mk : testbench runs of a design over many seeds
# ============================================================================

SEEDS_OUT     := build/seeds
SEEDS_JOBS    ?= 6
SEEDS_NICE    ?= nice -n 5
SEEDS_TIMEOUT ?= 1800

# Runs whose traffic changes with the seed, longest first, so that the last
# runs to start are short ones. eco_merge is left out because its cases fix
# every segment, value and fill latency. The seed reaches only its opcode
# bytes, and it ran the same number of cycles at every seed from 1 to 32.
SEEDS_TESTS := rebalance drain reset_core workload miss reset_reg update flush latency full backpressure ecc

# ----------------------------------------------------------------------------
# Sweep of one design
# ----------------------------------------------------------------------------

# $(1) name, $(2) RTL copy, $(3) bench copy, $(4) tests, $(5) seeds (N, A-B
# or a comma list), $(6) file of expected misses (TEST,SEED a line) or
# nothing
#
# The sweep fails on any run that does not pass, unless the file lists it,
# and on a listed miss that passes or is not in the sweep.
define SEEDS_SWEEP
.PHONY: seeds-$(1)
seeds-$(1): $(2).done $(3).done
	$(call BENCH_FILE_LIST,$(SEEDS_OUT)/$(1),$(2),$(3))
	$(SEEDS_NICE) $(SEED_SWEEP) --top l2p_tb --files $(SEEDS_OUT)/$(1)/files.f --tests "$(4)" --seeds $(5) \
	  --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) --out $(SEEDS_OUT)/$(1) $(if $(strip $(6)),--expected $(6))
endef

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

# The sweep's rules are made as this file is read, so it must follow the
# make include that names the 1.1 copies.
ifeq ($(V11_SOURCE),)
$(error seeds.mk: V11_SOURCE is not set, so include it after flow/v1.1/top_eco.mk)
endif

SEEDS_EXPECTED_v11 ?= tests/cases/seeds/v11_expected.csv

$(eval $(call SEEDS_SWEEP,v11,$(V11_SOURCE)/rtl,$(V11_SOURCE)/tb,$(SEEDS_TESTS),1-32,$(SEEDS_EXPECTED_v11)))

# Release 1.3: the same randomized runs on its RTL and bench, seeds 1 to 32
# outside CI and 1 to 4 in CI
SEEDS_EXPECTED_v13 ?=

$(eval $(call SEEDS_SWEEP,v13,$(V13_SOURCE)/rtl,$(V13_SOURCE)/tb,$(SEEDS_TESTS),1-32,$(SEEDS_EXPECTED_v13)))
$(eval $(call SEEDS_SWEEP,v13-ci,$(V13_SOURCE)/rtl,$(V13_SOURCE)/tb,$(SEEDS_TESTS),1-4,$(SEEDS_EXPECTED_v13)))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# ecc passes at seeds 1 and 2 on the 1.1 RTL, so a list that expects it to
# miss at seed 2 must fail the sweep.
SEEDS_BAD := $(SEEDS_OUT)/bad

.PHONY: seeds-bad
seeds-bad: $(V11_SOURCE)/rtl.done $(V11_SOURCE)/tb.done
	$(call BENCH_FILE_LIST,$(SEEDS_BAD),$(V11_SOURCE)/rtl,$(V11_SOURCE)/tb)
	printf 'ecc,2\n' > $(SEEDS_BAD)/expected.csv
	@echo "seeds-bad: ecc at seeds 1 and 2, with a miss expected at seed 2"
	@if $(SEEDS_NICE) $(SEED_SWEEP) --top l2p_tb --files $(SEEDS_BAD)/files.f --tests ecc --seeds 1-2 \
	  --jobs 2 --timeout 300 --out $(SEEDS_BAD) --expected $(SEEDS_BAD)/expected.csv > $(SEEDS_BAD)/sweep.log 2>&1; then \
	  cat $(SEEDS_BAD)/sweep.log; echo "seeds-bad: the sweep passed a listed miss that did not occur"; exit 1; \
	fi
	grep "^MISS  ecc seed 2 is listed as an expected miss and passed" $(SEEDS_BAD)/summary.txt
	@echo "seeds-bad: the sweep failed as it must"
