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
V13_ON_V11   := $(V13_BUILD)/update_bound_on_v11_rtl

.PHONY: v13-test v13-cases v13-mutants v13-bound-v11 model-v13
v13-test: v13-sources
	$(SIGNOFF) signoff/l2p_top_v13.toml --only lock,design,bench,coverage --out $(V13_TEST_OUT)

# The directed runs of release 1.3 that sign-off's bench list leaves out
V13_CASES     := update_bound bank_turn rewrite_wait echo_transfer
V13_CASES_RUN := $(V13_BUILD)/cases

v13-cases: v13-sources
	$(call BENCH_FILE_LIST,$(V13_CASES_RUN),$(V13_SOURCE)/rtl,$(V13_SOURCE)/tb)
	for test in $(V13_CASES); do \
	  $(SIMULATE) l2p_tb $(V13_CASES_RUN)/files.f $(V13_CASES_RUN)/$$test.log +test=$$test || \
	    { grep "BENCH FAIL" $(V13_CASES_RUN)/$$test.log | head -8; exit 1; }; \
	  tail -1 $(V13_CASES_RUN)/$$test.log; \
	done


# The run update_bound on the 1.1 RTL must fail, and in every one of its
# cases, since each shows one of the faults that release 1.3 mends. A run
# that fails for another reason, such as a bench that does not compile,
# misses some cases and fails the target.
V13_BOUND_CASES := "case 1:" "case 1b:" "case 1c:" "case 2:" "case 3a:" \
                   "case 3b run 1," "case 3b run 2," "case 3b run 3," "case 3b run 4," "case 3c:"

# The bank probe reads signals that only the 1.3 slice has, and no case of
# update_bound reads its records, so it is left out on the 1.1 RTL.
v13-bound-v11: $(V13_SOURCE)/tb.done $(V11_SOURCE)/rtl.done
	$(call BENCH_FILE_LIST,$(V13_ON_V11),$(V11_SOURCE)/rtl,$(V13_SOURCE)/tb)
	sed -i '/l2p_bank_probe\.sv$$/d' $(V13_ON_V11)/files.f
	@if $(SIMULATE) l2p_tb $(V13_ON_V11)/files.f $(V13_ON_V11)/update_bound.log +test=update_bound; then \
	  echo "v13-bound-v11: the 1.1 RTL passed the update_bound run"; exit 1; \
	fi
	grep "^update_bound: \|^BENCH FAIL" $(V13_ON_V11)/update_bound.log
	@for name in $(V13_BOUND_CASES); do \
	  grep -q "^BENCH FAIL cycle [0-9]*: $$name" $(V13_ON_V11)/update_bound.log \
	    || { echo "v13-bound-v11: $$name did not fail on the 1.1 RTL"; exit 1; }; \
	done
	@echo "v13-bound-v11: the 1.1 RTL fails every case of the update_bound run, as it must"

# ----------------------------------------------------------------------------
# The last two mends undone
# ----------------------------------------------------------------------------

# The copy undoes exactly the owner rewrite's wait for idle slots of the
# bucket and the sync filter's judgement of each echo at its transfer, as
# the 1.3 RTL stood before them.
V13_UNMENDED     := $(PATCHED)/v1.3-unmended
V13_UNMENDED_RUN := $(V13_BUILD)/cases_unmended

$(eval $(call PATCHED_COPY,$(V13_UNMENDED)/rtl,$(V13_SOURCE)/rtl,eco/v1.3/unmended.patch))

# Each run must fail on that copy with the verdict of its own case and
# still reach its end, so that a bench that does not compile, a watchdog or
# a case that was not reached fails the target.
V13_UNMENDED_CASES                 := rewrite_wait echo_transfer
V13_UNMENDED_VERDICT_rewrite_wait  := rewrite_wait: busy read 0 at cycle [0-9]*, .* before UPDATE 2 of segment
V13_UNMENDED_VERDICT_echo_transfer := echo_transfer: echo 10 cycles before the SYNC: STATUS.synced read 1 at cycle

$(V13_UNMENDED_RUN)/files.f: $(V13_SOURCE)/tb.done $(V13_UNMENDED)/rtl.done
	$(call BENCH_FILE_LIST,$(V13_UNMENDED_RUN),$(V13_UNMENDED)/rtl,$(V13_SOURCE)/tb)

# $(1) run
define V13_UNMENDED_CASE
.PHONY: v13-unmended-$(1)
v13-unmended-$(1): $(V13_UNMENDED_RUN)/files.f
	@if $(SIMULATE) l2p_tb $$< $(V13_UNMENDED_RUN)/$(1).log +test=$(1); then \
	  echo "v13-cases-unmended: the unmended RTL passed the $(1) run"; exit 1; \
	fi
	@if ! grep -q "^run $(1): " $(V13_UNMENDED_RUN)/$(1).log \
	    || grep -q "^BENCH FAIL cycle [0-9]*: .*case not reached" $(V13_UNMENDED_RUN)/$(1).log \
	    || ! grep "^BENCH FAIL cycle [0-9]*: $(V13_UNMENDED_VERDICT_$(1))" $(V13_UNMENDED_RUN)/$(1).log; then \
	  grep "^BENCH FAIL" $(V13_UNMENDED_RUN)/$(1).log | head -8; \
	  echo "v13-cases-unmended: the $(1) run failed for another reason"; exit 1; \
	fi
endef

$(foreach case,$(V13_UNMENDED_CASES),$(eval $(call V13_UNMENDED_CASE,$(case))))

.PHONY: v13-cases-unmended
v13-cases-unmended: $(addprefix v13-unmended-,$(V13_UNMENDED_CASES))
	@echo "v13-cases-unmended: the unmended RTL fails each run on its own case, as it must"

v13-mutants: v13-sources
	$(SIGNOFF) signoff/l2p_top_v13.toml --only mutants --out $(SIGNOFF_OUT)/l2p_top_v13.mutants

model-v13: $(V13_SOURCE)/model.done
	MODEL_OUT=$(abspath $(V13_BUILD)/model_out) bash $(V13_SOURCE)/model/run.sh

# ============================================================================
# Layout: a new run of both levels
# ============================================================================

# Both levels are laid out afresh by the project's flow, with the released
# floorplan, pins, power grid and constraints, and synthesized from the 1.3
# RTL. The top reads the 1.3 slice's views. No earlier build folder is read.
V13_VARIANT := v13
V13_THREADS := 8

# Packages first, then every other file. The slice leaves out the top
# level's files, and the top takes the slice as a box.
V13_RTL_FILES = $(shell cd $(V13_SOURCE)/rtl 2>/dev/null && { LC_ALL=C ls l2p_pkg.sv; \
                  LC_ALL=C ls *_pkg.sv | grep -vx l2p_pkg.sv; \
                  LC_ALL=C ls *.sv | grep -v '_pkg\.sv$$'; })
V13_SLICE_RTL = $(addprefix $(V13_SOURCE)/rtl/,$(filter-out l2p_top%,$(V13_RTL_FILES)))
V13_TOP_RTL   = $(addprefix $(V13_SOURCE)/rtl/,$(V13_RTL_FILES))

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

l2p_slice_v13_RTL        = $(V13_SLICE_RTL)
include flow/v1.3/settings.mk

l2p_slice_v13_SETTINGS  := flow/v1.3/settings.mk flow/v1.3/cts_repair.tcl
l2p_slice_v13_ORFS_ARGS := NUM_CORES=$(V13_THREADS) $(V13_SLICE_SETTINGS)

$(eval $(call LEVEL_STAGES,l2p_slice,l2p_slice_v13,$(V13_VARIANT)))
$(eval $(call LEVEL_VIEWS,l2p_slice,l2p_slice_v13))

$(l2p_slice_v13_DIR)/synth.key: $(V13_SOURCE)/rtl.done

# ----------------------------------------------------------------------------
# Top with four 1.3 slices
# ----------------------------------------------------------------------------

V13_SLICE_VIEWS        := $(l2p_slice_v13_VIEWS_DIR)
l2p_top_v13_RTL         = $(V13_TOP_RTL)
l2p_top_v13_VIEWS       = $(V13_SLICE_VIEWS)/l2p_slice.lef $(V13_SLICE_VIEWS)/l2p_slice_slow.lib \
                          $(V13_SLICE_VIEWS)/l2p_slice_fast.lib $(V13_SLICE_VIEWS)/l2p_slice.gds
l2p_top_v13_SETTINGS   := flow/v1.3/settings.mk flow/v1.3/route_vt.tcl
l2p_top_v13_ORFS_ARGS  := SLICE_VIEWS_DIR=$(abspath $(V13_SLICE_VIEWS)) NUM_CORES=$(V13_THREADS) $(V13_TOP_SETTINGS)

$(eval $(call LEVEL_STAGES,l2p_top,l2p_top_v13,$(V13_VARIANT)))
$(eval $(call LEVEL_VIEWS,l2p_top,l2p_top_v13))

$(l2p_top_v13_DIR)/synth.key: $(V13_SOURCE)/rtl.done
$(l2p_top_v13_DIR)/floorplan.key: $(l2p_top_v13_VIEWS)

.PHONY: v13-slice v13-top v13
v13-slice: gds-l2p_slice_v13 views-l2p_slice_v13
v13-top: gds-l2p_top_v13 views-l2p_top_v13
v13: v13-slice v13-top

# Placed views of either level, for the checks before routing
VIEWS_LEFS_l2p_slice_v13 = $(VIEWS_LEFS_l2p_slice)
VIEWS_LEFS_l2p_top_v13   = $(filter-out $(SLICE_LEF),$(VIEWS_LEFS_l2p_top)) $(V13_SLICE_VIEWS)/l2p_slice.lef

# ============================================================================
# Project checks of the 1.3 design
# ============================================================================

# Flat timing of the 1.3 top with four 1.3 slices, equivalence of both
# routed levels with the 1.3 RTL, scan shift through every chain of the
# slice, the top and the flat design, and the four-state reset check of the
# 1.3 RTL. The checks read the 1.3 levels alone, so the flat timing is given
# their data in place of the released levels'.
V13_CHECK_NETLISTS = $(call level_views,l2p_slice_v13) $(call level_views,l2p_top_v13)

.PHONY: flat-timing-v13 equiv-v13 scan-shift-v13 reset-x-v13 checks-v13
flat-timing-v13:
	$(MAKE) flat-timing FLAT_SLICE=l2p_slice_v13 FLAT_TOP=l2p_top_v13 FLAT_DIR=$(CHECKS_DIR)/flat_timing_v13 \
	  CHECK_NETLISTS="$(strip $(V13_CHECK_NETLISTS))"

equiv-v13: $(V13_SOURCE)/rtl.done
	@status=0; \
	echo "equivalence: l2p_slice_v13, $(call level_netlist,l2p_slice_v13)"; \
	$(EQUIV_RUN) l2p_slice $(call level_netlist,l2p_slice_v13) $(EQUIV_DIR)/l2p_slice_v13 "clk" "" $(V13_SLICE_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_slice_v13); }; \
	echo "equivalence: l2p_top_v13, $(call level_netlist,l2p_top_v13), slices boxed"; \
	$(EQUIV_RUN) l2p_top $(call level_netlist,l2p_top_v13) $(EQUIV_DIR)/l2p_top_v13 "clk reg_clk" "l2p_slice" $(V13_TOP_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_top_v13); }; \
	exit $$status

scan-shift-v13:
	@status=0; \
	echo "scan shift: l2p_slice_v13"; \
	$(SCAN_SHIFT) --bench scan_shift_slice_tb --chains $(l2p_slice_v13_DIR)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_slice_v13) --out $(SCAN_DIR)/l2p_slice_v13 || status=1; \
	echo "scan shift: l2p_top_v13 with the slices wired through"; \
	$(SCAN_SHIFT) --bench scan_shift_top_tb --chains $(l2p_top_v13_DIR)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_top_v13) --slice-netlist $(call level_netlist,l2p_slice_v13) \
	  --slice-through --out $(SCAN_DIR)/l2p_top_v13 || status=1; \
	echo "scan shift: l2p_top_v13 flat with the 1.3 slice netlists"; \
	$(SCAN_SHIFT) --bench scan_shift_top_tb --chains $(l2p_top_v13_DIR)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_top_v13) --slice-netlist $(call level_netlist,l2p_slice_v13) \
	  --slice-chains $(l2p_slice_v13_DIR)/scan_chains.txt --out $(SCAN_DIR)/flat_v13 || status=1; \
	exit $$status

reset-x-v13: $(V13_SOURCE)/rtl.done
	RESET_X_RTL=$(V13_SOURCE)/rtl bash scripts/check_reset_x.sh

checks-v13: flat-timing-v13 equiv-v13 scan-shift-v13 reset-x-v13
