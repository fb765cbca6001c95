# ============================================================================
# top_eco.mk : release 1.1, a functional ECO on the routed top
# ============================================================================

# Release 1.1 is the ECO design with the top changed. Its RTL and bench are
# patches applied to copies of the ECO's, and its top starts from the routed
# top of release 1.0, which the frozen and ECO designs share. The 1.0 build
# folders are only read.

V11_SOURCE    := $(PATCHED)/v1.1
V11_BUILD     := $(FLOW_BUILD)/l2p_top_v11
V11_VARIANT   := v11
V11_THREADS   := 8
V11_RTL_PATCH := eco/v1.1/rtl.patch
V11_ENDPOINTS := flow/v1.1/endpoints.txt
V11_RESULTS   := $(V11_BUILD)/results/asap7/l2p_top/$(V11_VARIANT)
V11_VIEWS_DIR := $(V11_BUILD)/views

# The stock flow on the 1.1 work folder, with the top's settings and the
# ECO slice's views
V11_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/l2p_top/config.mk) \
             WORK_HOME=$(abspath $(V11_BUILD)) FLOW_VARIANT=$(V11_VARIANT) \
             SLICE_VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) \
             SDC_FILE=$(abspath $(l2p_top_SDC)) LEVEL_SDC=$(abspath $(l2p_top_SDC)) \
             DONT_USE_CELLS="$(DONT_USE_LIST)" NUM_CORES=$(V11_THREADS)

V11_STEP = $(V11_ORFS) ECO_DIR=$(abspath $(V11_BUILD)) run RUN_SCRIPT=$(abspath flow/eco/$(1).tcl) \
             RUN_LOG_NAME_STEM=$(1)

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

$(eval $(call PATCHED_COPY,$(V11_SOURCE)/rtl,$(ECO_SOURCE)/rtl,$(V11_RTL_PATCH)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Packages first, then every other file, the slice a black box
V11_RTL_FILES = $(shell cd $(V11_SOURCE)/rtl 2>/dev/null && LC_ALL=C ls l2p_pkg.sv; \
                  LC_ALL=C ls *_pkg.sv | grep -vx l2p_pkg.sv; \
                  LC_ALL=C ls *.sv | grep -v '_pkg\.sv$$')

$(V11_BUILD)/synth.key: $(V11_SOURCE)/rtl.done FORCE
	@$(CONTENT_KEY) $@ $(addprefix $(V11_SOURCE)/rtl/,$(V11_RTL_FILES)) $(l2p_top_SDC) tools/synth.tcl tools/tools.mk

$(V11_BUILD)/synth_full.v: $(V11_BUILD)/synth.key
	mkdir -p $(V11_BUILD)/synthesis
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(V11_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$(l2p_top_MACRO_LIBS)" \
	  $(SYNTH_RUN) l2p_top $(l2p_top_SDC) $(V11_BUILD)/synthesis "$(l2p_top_BOXES)" \
	  $(addprefix $(V11_SOURCE)/rtl/,$(V11_RTL_FILES)) \
	  > $(V11_BUILD)/synthesis/synth.log 2>&1 || (tail -20 $(V11_BUILD)/synthesis/synth.log; exit 1)
	grep -E "^Note: \[FLOW-04[0-2]\]" $(V11_BUILD)/synthesis/synth.log
	cp $(V11_BUILD)/synthesis/synth.v $@

# ----------------------------------------------------------------------------
# Start from the routed top of release 1.0
# ----------------------------------------------------------------------------

$(V11_BUILD)/frozen.done: $(l2p_top_DIR)/gds.done
	mkdir -p $(V11_RESULTS)
	cp $(l2p_top_RESULTS)/6_final.odb $(V11_RESULTS)/eco_0_frozen.odb
	cp $(l2p_top_RESULTS)/6_final.sdc $(V11_RESULTS)/eco.sdc
	cp $(l2p_top_DIR)/routed.def $(V11_BUILD)/frozen.def
	touch $@

# ----------------------------------------------------------------------------
# Match, patch, placement and repair, routing, trim
# ----------------------------------------------------------------------------

# The slice's timing view gives its output pins, which are shared points.
$(V11_BUILD)/match.key: $(V11_BUILD)/synth.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_match.py

$(V11_BUILD)/match.txt: $(V11_BUILD)/match.key $(V11_BUILD)/synth_full.v $(l2p_top_DIR)/gds.done $(ECO_HANDOFF)
	python3 flow/eco/eco_match.py --frozen $(l2p_top_DIR)/routed.v --eco $(V11_BUILD)/synth_full.v \
	  --liberty $(ECO_MATCH_LIBS) --macro-liberty $(ECO_VIEWS_DIR)/l2p_slice_slow.lib --out $@.part
	mv $@.part $@

# No correction: every change is a copied cone. The new registers' clock
# leaves are then split where they outgrow the tree's largest leaf.
$(V11_BUILD)/patch.key: $(V11_BUILD)/match.key FORCE
	@$(CONTENT_KEY) $@ $< $(V11_ENDPOINTS) flow/eco/eco_patch.tcl flow/eco/eco_netlist.tcl flow/v1.1/clock_leaves.tcl

$(V11_BUILD)/patch.done: $(V11_BUILD)/patch.key $(V11_BUILD)/match.txt $(V11_BUILD)/frozen.done
	rm -f $(V11_RESULTS)/eco_[1-4]_* $(V11_RESULTS)/[56]_*
	ECO_NETLIST=$(abspath $(V11_BUILD)/synth_full.v) ECO_MATCH=$(abspath $(V11_BUILD)/match.txt) \
	ECO_ENDPOINTS=$(abspath $(V11_ENDPOINTS)) ECO_CORRECTION=/dev/null \
	ECO_FROZEN_CHAINS=$(abspath $(l2p_top_DIR)/scan_chains.txt) ECO_REUSE=1 \
	  $(call V11_STEP,eco_patch)
	test -f $(V11_RESULTS)/eco_1_patch.odb
	$(V11_ORFS) ECO_DIR=$(abspath $(V11_BUILD)) run RUN_SCRIPT=$(abspath flow/v1.1/clock_leaves.tcl) \
	  RUN_LOG_NAME_STEM=clock_leaves
	touch $@

$(V11_BUILD)/place.key: $(V11_BUILD)/patch.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_place.tcl flow/common/stages.mk

$(V11_BUILD)/place.done: $(V11_BUILD)/place.key $(V11_BUILD)/patch.done
	rm -f $(V11_RESULTS)/eco_[2-4]_* $(V11_RESULTS)/[56]_*
	ECO_FIXED_PLACES=1 $(call V11_STEP,eco_place)
	test -f $(V11_RESULTS)/eco_2_place.odb
	touch $@

$(V11_BUILD)/route.key: $(V11_BUILD)/place.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_route.tcl

$(V11_BUILD)/route.done: $(V11_BUILD)/route.key $(V11_BUILD)/place.done
	rm -f $(V11_RESULTS)/eco_[3-4]_* $(V11_RESULTS)/[56]_*
	$(call V11_STEP,eco_route)
	test -f $(V11_RESULTS)/eco_3_route.odb
	touch $@

$(V11_BUILD)/trim.key: $(V11_BUILD)/route.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_trim.tcl

$(V11_BUILD)/trim.done: $(V11_BUILD)/trim.key $(V11_BUILD)/route.done
	rm -f $(V11_RESULTS)/eco_4_* $(V11_RESULTS)/[56]_*
	ECO_TRIM_REPORT=$(abspath $(V11_BUILD)/eco_trim.rpt) $(call V11_STEP,eco_trim)
	cp $(V11_RESULTS)/eco_4_trim.odb $(V11_RESULTS)/5_route.odb
	cp $(V11_RESULTS)/eco.sdc $(V11_RESULTS)/5_route.sdc
	touch $@

.PHONY: v11-rtl v11-synth v11-patch v11-place v11-route v11-trim
v11-rtl: $(V11_SOURCE)/rtl.done
v11-synth: $(V11_BUILD)/synth_full.v
v11-patch: $(V11_BUILD)/patch.done
v11-place: $(V11_BUILD)/place.done
v11-route: $(V11_BUILD)/route.done
v11-trim: $(V11_BUILD)/trim.done

# ----------------------------------------------------------------------------
# Extraction, GDS, change count and views
# ----------------------------------------------------------------------------

$(V11_BUILD)/gds.done: $(V11_BUILD)/trim.done $(ECO_HANDOFF) $(GDS_KEY)
	rm -f $(V11_RESULTS)/6_*
	$(V11_ORFS) do-finish do-gds
	$(GDS_DATES) $(V11_RESULTS)/6_1_merged.gds $(V11_RESULTS)/6_final.gds
	$(V11_ORFS) REPORT_STAGE=route REPORT_DIR=$(abspath $(V11_BUILD)) \
	  run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)
	ECO_COUNT_LIMIT=1000 ECO_COUNT_DB=6_final.odb ECO_COUNT_REPORT=$(abspath $(V11_BUILD)/eco_cells.rpt) $(call V11_STEP,eco_count)
	cp $(V11_RESULTS)/6_final.def $(V11_BUILD)/routed.def
	cp $(V11_RESULTS)/6_final.v $(V11_BUILD)/routed.v
	cp $(V11_RESULTS)/6_final.spef $(V11_BUILD)/routed.spef
	touch $@

V11_HANDOFF := $(V11_VIEWS_DIR)/l2p_top.lef $(V11_VIEWS_DIR)/l2p_top_slow.lib \
               $(V11_VIEWS_DIR)/l2p_top_typical.lib $(V11_VIEWS_DIR)/l2p_top_fast.lib \
               $(V11_VIEWS_DIR)/l2p_top.gds

# The views are written again when their script's content changes, not its date
$(V11_VIEWS_DIR)/views.key: FORCE
	@mkdir -p $(V11_VIEWS_DIR)
	@$(CONTENT_KEY) $@ flow/common/views.tcl

$(V11_HANDOFF) &: $(V11_BUILD)/gds.done $(V11_VIEWS_DIR)/views.key
	mkdir -p $(V11_VIEWS_DIR)
	for corner in slow typical fast; do \
	  $(V11_ORFS) CORNERS=$$corner VIEWS_DIR=$(abspath $(V11_VIEWS_DIR)) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) || exit 1; \
	done
	cp $(V11_RESULTS)/6_final.gds $(V11_VIEWS_DIR)/l2p_top.gds
	cp $(V11_RESULTS)/6_final.v $(V11_VIEWS_DIR)/l2p_top.v
	cp $(V11_RESULTS)/6_final.spef $(V11_VIEWS_DIR)/l2p_top.spef
	cp $(l2p_top_SDC) $(V11_VIEWS_DIR)/l2p_top.sdc

.PHONY: v11-gds v11-views v11
v11-gds: $(V11_BUILD)/gds.done
v11-views: $(V11_HANDOFF)
v11: v11-gds v11-views

# ----------------------------------------------------------------------------
# Bench and model copies
# ----------------------------------------------------------------------------

$(eval $(call PATCHED_COPY,$(V11_SOURCE)/tb,$(ECO_SOURCE)/tb,eco/v1.1/bench.patch))
$(eval $(call PATCHED_COPY,$(V11_SOURCE)/model,$(ECO_SOURCE)/model,eco/v1.1/model.patch))

.PHONY: v11-sources
v11-sources: $(V11_SOURCE)/rtl.done $(V11_SOURCE)/tb.done $(V11_SOURCE)/model.done

# ----------------------------------------------------------------------------
# Bench, and the new run on the ECO design's RTL
# ----------------------------------------------------------------------------

# The bench of release 1.1 on its RTL, as sign-off runs it, and its
# mutants. The run drain on the RTL of release 1.0's ECO design must fail
# where busy or the flush's end leave beats in the top.
V11_TEST_OUT    := $(SIGNOFF_OUT)/l2p_top_v11.test
V11_ON_ECO_RUN  := $(V11_BUILD)/drain_on_eco_rtl
V11_ON_ECO_LIST  = $(V11_ON_ECO_RUN)/files.f

.PHONY: v11-test v11-mutants v11-drain-eco model-v11
v11-test: v11-sources
	$(SIGNOFF) signoff/l2p_top_v11.toml --only lock,design,bench,coverage --out $(V11_TEST_OUT)

v11-mutants: v11-sources
	$(SIGNOFF) signoff/l2p_top_v11.toml --only mutants --out $(SIGNOFF_OUT)/l2p_top_v11.mutants

v11-drain-eco: $(V11_SOURCE)/tb.done $(ECO_SOURCE)/rtl.done
	mkdir -p $(V11_ON_ECO_RUN)
	sed -e 's#^rtl/#$(ECO_SOURCE)/rtl/#' -e 's#^-y rtl#-y $(ECO_SOURCE)/rtl#' \
	    -e 's#^tb/#$(V11_SOURCE)/tb/#' -e 's#^+incdir+tb#+incdir+$(V11_SOURCE)/tb#' \
	    $(V11_SOURCE)/tb/l2p_tb.f > $(V11_ON_ECO_LIST)
	grep -q "^$(ECO_SOURCE)/rtl/l2p_pkg.sv" $(V11_ON_ECO_LIST)
	grep -q "$(V11_SOURCE)/tb/l2p_tb.sv" $(V11_ON_ECO_LIST)
	@if $(SIMULATE) l2p_tb $(V11_ON_ECO_LIST) $(V11_ON_ECO_RUN)/drain.log +test=drain; then \
	  echo "v11-drain-eco: the ECO design's RTL passed the drain run"; exit 1; \
	fi
	grep "^BENCH FAIL" $(V11_ON_ECO_RUN)/drain.log | head -8
	@echo "v11-drain-eco: the ECO design's RTL fails the drain run, as it must"

model-v11: $(V11_SOURCE)/model.done
	MODEL_OUT=$(abspath $(V11_BUILD)/model_out) bash $(V11_SOURCE)/model/run.sh

# ----------------------------------------------------------------------------
# Project checks of the 1.1 design
# ----------------------------------------------------------------------------

# Flat timing of the 1.1 top with four ECO slices, equivalence of the routed
# 1.1 top with its RTL, scan shift through its chains and the four-state
# reset check of its RTL
V11_RTL = $(addprefix $(V11_SOURCE)/rtl/,$(V11_RTL_FILES))

.PHONY: flat-timing-v11 equiv-v11 scan-shift-v11 reset-x-v11 checks-v11
flat-timing-v11:
	$(MAKE) flat-timing FLAT_SLICE=l2p_slice_eco FLAT_TOP=l2p_top_v11 FLAT_DIR=$(CHECKS_DIR)/flat_timing_v11

equiv-v11: $(V11_SOURCE)/rtl.done
	@status=0; \
	echo "equivalence: l2p_top_v11, $(call level_netlist,l2p_top_v11), slices boxed"; \
	$(EQUIV_RUN) l2p_top $(call level_netlist,l2p_top_v11) $(EQUIV_DIR)/l2p_top_v11 "clk reg_clk" "l2p_slice" $(V11_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_top_v11); }; \
	exit $$status

scan-shift-v11:
	@status=0; \
	echo "scan shift: l2p_top_v11 with the slices wired through"; \
	$(SCAN_SHIFT) --bench scan_shift_top_tb --chains $(V11_BUILD)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_top_v11) --slice-netlist $(call level_netlist,l2p_slice_eco) \
	  --slice-through --out $(SCAN_DIR)/l2p_top_v11 || status=1; \
	echo "scan shift: l2p_top_v11 flat with the ECO slice netlists"; \
	$(SCAN_SHIFT) --bench scan_shift_top_tb --chains $(V11_BUILD)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_top_v11) --slice-netlist $(call level_netlist,l2p_slice_eco) \
	  --slice-chains $(ECO_BUILD)/scan_chains.txt --out $(SCAN_DIR)/flat_v11 || status=1; \
	exit $$status

reset-x-v11: $(V11_SOURCE)/rtl.done
	RESET_X_RTL=$(V11_SOURCE)/rtl bash scripts/check_reset_x.sh

checks-v11: flat-timing-v11 equiv-v11 scan-shift-v11 reset-x-v11
