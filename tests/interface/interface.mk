# ============================================================================
# interface.mk : interface cases on copies of each design's bench
# ============================================================================

INTERFACE_OUT  := build/interface
INTERFACE_JOBS ?= 6

# Design name, RTL folder and bench folder of each design. The frozen
# design runs from the checkout, the others from their patched copies.
INTERFACE_DESIGNS := frozen eco v11 v13
INTERFACE_RTL_frozen := rtl
INTERFACE_TB_frozen  := tb
INTERFACE_RTL_eco    := $(ECO_SOURCE)/rtl
INTERFACE_TB_eco     := $(ECO_SOURCE)/tb
INTERFACE_RTL_v11    := $(V11_SOURCE)/rtl
INTERFACE_TB_v11     := $(V11_SOURCE)/tb
INTERFACE_RTL_v13    := $(V13_SOURCE)/rtl
INTERFACE_TB_v13     := $(V13_SOURCE)/tb

# Designs in which a stale SYNC_ECHO waiting behind an UPDATE is taken
# (Holt-L2P design review, fault 52). Each must fail the case with the
# release delayed by 0 cycles, and a design that passes it fails the target
# until it leaves this list. Release 1.3 judges each echo at its transfer,
# so it must pass.
INTERFACE_STALE_ECHO_MISSES := frozen eco v11
STALE_ECHO_MESSAGE := stale echo wait: STATUS.synced is 1 while controller 0 has not echoed

# clk periods of the register port case (ns). The port samples the core's
# idle level two reg_clk periods after a cut request's rise, and the core
# lowers it up to three clk periods after that rise, so the case must pass
# up to 6.5 ns. At 7 and 10 ns a new write is acknowledged without being
# performed (Holt-L2P design review, fault 53): each run there must fail,
# and only on the case's own read-back checks.
REGISTER_CLOCK_PERIODS := 0.909 2.5 5.0 6.29 6.5
REGISTER_CLOCK_MISSES  := 7.0 10.0

# Workload runs of 6,000 cycles, at each percentage of the choices that
# start a sequential run of 16 lookups
WORKLOAD_SHARES := 0 6 12 25 50 100
WORKLOAD_SEEDS  := 1-8
WORKLOAD_TABLE  := runs/interface/workload_mix.csv

# ----------------------------------------------------------------------------
# One design
# ----------------------------------------------------------------------------

# $(1) design
define INTERFACE_RULES
$(INTERFACE_OUT)/$(1)/files.f: $(filter $(PATCHED)/%,$(INTERFACE_RTL_$(1)).done $(INTERFACE_TB_$(1)).done) \
                               tests/interface/cases.sv tests/interface/bench_copy.py FORCE
	python3 tests/interface/bench_copy.py $(INTERFACE_TB_$(1)) tests/interface/cases.sv $(INTERFACE_OUT)/$(1)/tb
	$(call BENCH_FILE_LIST,$(INTERFACE_OUT)/$(1),$(INTERFACE_RTL_$(1)),$(INTERFACE_OUT)/$(1)/tb)

.PHONY: interface-stale-echo-$(1) interface-register-clock-$(1) interface-workload-$(1)
interface-stale-echo-$(1): $(INTERFACE_OUT)/$(1)/files.f
	@if $(SIMULATE) l2p_tb $$< $(INTERFACE_OUT)/$(1)/stale_echo_0.log +test=stale_echo_wait +echo_delay=0; then \
	  outcome=passed; \
	elif grep -q "^BENCH FAIL cycle [0-9]*: $(STALE_ECHO_MESSAGE)" $(INTERFACE_OUT)/$(1)/stale_echo_0.log \
	     && [ "$$$$(grep -c '^BENCH FAIL cycle' $(INTERFACE_OUT)/$(1)/stale_echo_0.log)" = 1 ]; then \
	  outcome=missed; \
	else \
	  grep "^BENCH FAIL" $(INTERFACE_OUT)/$(1)/stale_echo_0.log | head -8; \
	  echo "interface-stale-echo-$(1): the run failed for another reason"; exit 1; \
	fi; \
	grep "^stale_echo_wait:" $(INTERFACE_OUT)/$(1)/stale_echo_0.log; \
	if [ -n "$(filter $(1),$(INTERFACE_STALE_ECHO_MISSES))" ]; then \
	  [ $$$$outcome = missed ] || { echo "interface-stale-echo-$(1): the listed miss passed"; exit 1; }; \
	  echo "interface-stale-echo-$(1): listed miss, the stale echo was taken (design review, fault 52)"; \
	else \
	  [ $$$$outcome = passed ] || { echo "interface-stale-echo-$(1): the stale echo was taken"; exit 1; }; \
	fi
	$(SIMULATE) l2p_tb $$< $(INTERFACE_OUT)/$(1)/stale_echo_1.log +test=stale_echo_wait +echo_delay=1 || \
	  { grep "^BENCH FAIL" $(INTERFACE_OUT)/$(1)/stale_echo_1.log | head -8; exit 1; }
	grep "^stale_echo_wait:" $(INTERFACE_OUT)/$(1)/stale_echo_1.log

interface-register-clock-$(1): $(INTERFACE_OUT)/$(1)/files.f
	for period in $(REGISTER_CLOCK_PERIODS); do \
	  log=$(INTERFACE_OUT)/$(1)/register_clock_$$$$period.log; \
	  $(SIMULATE) l2p_tb $$< $$$$log +test=register_clock +period_ns=$$$$period +watchdog_ns=4000000 || \
	    { grep "^BENCH FAIL" $$$$log | head -8; exit 1; }; \
	  grep "^register_clock:" $$$$log; \
	done
	for period in $(REGISTER_CLOCK_MISSES); do \
	  log=$(INTERFACE_OUT)/$(1)/register_clock_$$$$period.log; \
	  if $(SIMULATE) l2p_tb $$< $$$$log +test=register_clock +period_ns=$$$$period +watchdog_ns=4000000; then \
	    echo "interface-register-clock-$(1): the listed miss at $$$$period ns passed"; exit 1; \
	  fi; \
	  grep -q "^register_clock:" $$$$log || { echo "interface-register-clock-$(1): the run at $$$$period ns did not end"; exit 1; }; \
	  if grep "^BENCH FAIL cycle" $$$$log | grep -v ": register clock: " | head -4 | grep .; then \
	    echo "interface-register-clock-$(1): the run at $$$$period ns failed for another reason"; exit 1; \
	  fi; \
	  echo "interface-register-clock-$(1): listed miss at $$$$period ns, $$$$(grep -c '^BENCH FAIL cycle' $$$$log) failed read-backs (design review, fault 53)"; \
	done

interface-workload-$(1): $(INTERFACE_OUT)/$(1)/files.f
	for share in $(WORKLOAD_SHARES); do \
	  log=$(INTERFACE_OUT)/$(1)/workload_$$$$share.log; \
	  $(SEED_SWEEP) --top l2p_tb --files $$< --tests workload --seeds $(WORKLOAD_SEEDS) \
	    --jobs $(INTERFACE_JOBS) --out $(INTERFACE_OUT)/$(1)/workload_$$$$share \
	    --plusargs "+window=6000 +sequential_percent=$$$$share" > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  tail -1 $$$$log; \
	done
endef

$(foreach design,$(INTERFACE_DESIGNS),$(eval $(call INTERFACE_RULES,$(design))))

# ----------------------------------------------------------------------------
# All designs
# ----------------------------------------------------------------------------

.PHONY: interface-cases interface-stale-echo interface-register-clock interface-workload
interface-stale-echo: $(addprefix interface-stale-echo-,$(INTERFACE_DESIGNS))
interface-register-clock: $(addprefix interface-register-clock-,$(INTERFACE_DESIGNS))
interface-cases: interface-stale-echo interface-register-clock interface-stale-echo-bad

# The table is committed with this generator named in its first line.
interface-workload: $(addprefix interface-workload-,$(INTERFACE_DESIGNS))
	@mkdir -p $(dir $(WORKLOAD_TABLE))
	python3 tests/interface/workload_table.py $(WORKLOAD_TABLE) \
	  $(foreach design,$(INTERFACE_DESIGNS),$(foreach share,$(WORKLOAD_SHARES), \
	    $(design):$(share):$(INTERFACE_OUT)/$(design)/workload_$(share)/seeds.csv))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# With the miss list emptied, the frozen design's stale echo must fail the
# target. The run has a folder of its own, so that it can run beside the
# others.
.PHONY: interface-stale-echo-bad
interface-stale-echo-bad:
	@mkdir -p $(INTERFACE_OUT)
	@if $(MAKE) --no-print-directory interface-stale-echo-frozen INTERFACE_STALE_ECHO_MISSES= \
	      INTERFACE_OUT=$(INTERFACE_OUT)/bad > $(INTERFACE_OUT)/stale_echo_bad.log 2>&1; then \
	  echo "interface-stale-echo-bad: the taken stale echo passed with no listed miss"; exit 1; \
	fi
	grep "^interface-stale-echo-frozen: " $(INTERFACE_OUT)/stale_echo_bad.log
	@echo "interface-stale-echo-bad: failed as it must"
