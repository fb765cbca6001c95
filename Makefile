# ============================================================================
# Makefile : tests, layout flow and sign-off of Holt-L2P
# ============================================================================

.DEFAULT_GOAL := test

LEVELS       := l2p_slice l2p_top
SIGNOFF_OUT  := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF      := signoff run -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Tool and flow includes
# ----------------------------------------------------------------------------

FLOW_INCLUDES := tools/tools.mk flow/flow.mk
MISSING_INCLUDES := $(filter-out $(wildcard $(FLOW_INCLUDES)),$(FLOW_INCLUDES))
ifneq ($(MISSING_INCLUDES),)
$(error Makefile: missing include $(MISSING_INCLUDES), so no target can run)
endif
include $(FLOW_INCLUDES)

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# The verdict's exit code stops make on SIGNOFF FAIL or ERROR. OPEN and
# PARTIAL exit 0. Mutants run once the bench itself passes.
TEST_OUT    := $(SIGNOFF_OUT)/l2p_top.test
MUTANTS_OUT := $(SIGNOFF_OUT)/l2p_top.mutants
BENCH_PASSED = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")'

.PHONY: test
test:
	$(SIGNOFF) signoff/l2p_top.toml --only lock,design,bench --out $(TEST_OUT)
	$(SIGNOFF) signoff/l2p_slice.toml --only lock,design --out $(SIGNOFF_OUT)/l2p_slice.test
	@if $(BENCH_PASSED) $(TEST_OUT)/report.json; then \
	  echo "$(SIGNOFF) signoff/l2p_top.toml --only mutants --out $(MUTANTS_OUT)"; \
	  $(SIGNOFF) signoff/l2p_top.toml --only mutants --out $(MUTANTS_OUT); \
	else \
	  echo "test: mutants not run, because the bench does not pass yet"; \
	fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow runs at full size as far as it goes, level by level, and each
# placed level is then held to its constraints by an early sign-off run.
.PHONY: ci early
ci: test
	$(MAKE) place-l2p_slice
	$(MAKE) abstract-l2p_slice
	$(MAKE) place-l2p_top
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

early:
	$(SIGNOFF) signoff/l2p_slice.toml --early build/l2p_slice/placed.def --out $(SIGNOFF_OUT)/l2p_slice.early
	$(SIGNOFF) signoff/l2p_top.toml --early build/l2p_top/placed.def --out $(SIGNOFF_OUT)/l2p_top.early

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level in turn, slice first, because the top's levels check reads the
# slice's run. Both run even when the first fails. A whole run is held to
# four jobs, since near 110,000 cells more jobs run out of memory.
SIGNOFF_WHOLE_JOBS ?= 4

.PHONY: signoff
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run -j $(SIGNOFF_WHOLE_JOBS) signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

# The build folder is a link to the build cache that CI also uses, so only its
# contents go.
.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff sdc model flow_scratch)
