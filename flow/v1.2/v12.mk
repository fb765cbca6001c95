# ============================================================================
# v12.mk : release 1.2, spilled UPDATEs in the slice
# ============================================================================

# Release 1.2 is the 1.1 design with the slice changed. Its RTL, bench and
# model are patches applied to copies of release 1.1's, and its slice starts
# from the routed ECO slice. The 1.0 and 1.1 build folders are only read.

V12_SOURCE := $(PATCHED)/v1.2
V12_BUILD  := $(FLOW_BUILD)/v12

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(eval $(call PATCHED_COPY,$(V12_SOURCE)/rtl,$(V11_SOURCE)/rtl,eco/v1.2/rtl.patch))
$(eval $(call PATCHED_COPY,$(V12_SOURCE)/tb,$(V11_SOURCE)/tb,eco/v1.2/bench.patch))
$(eval $(call PATCHED_COPY,$(V12_SOURCE)/model,$(V11_SOURCE)/model,eco/v1.2/model.patch))

.PHONY: v12-sources
v12-sources: $(V12_SOURCE)/rtl.done $(V12_SOURCE)/tb.done $(V12_SOURCE)/model.done


# ============================================================================
# Slice E4: a functional ECO on the routed ECO slice E3
# ============================================================================

V12_SLICE_BUILD     := $(FLOW_BUILD)/l2p_slice_v12
V12_SLICE_VARIANT   := v12
V12_THREADS         := 8
V12_SLICE_ENDPOINTS := flow/v1.2/endpoints.txt
V12_SLICE_RESULTS   := $(V12_SLICE_BUILD)/results/asap7/l2p_slice/$(V12_SLICE_VARIANT)
V12_SLICE_VIEWS     := $(V12_SLICE_BUILD)/views

V12_SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(abspath flow/l2p_slice/config.mk) \
                   WORK_HOME=$(abspath $(V12_SLICE_BUILD)) FLOW_VARIANT=$(V12_SLICE_VARIANT) \
                   SDC_FILE=$(abspath $(l2p_slice_SDC)) LEVEL_SDC=$(abspath $(l2p_slice_SDC)) \
                   DONT_USE_CELLS="$(DONT_USE_LIST)" NUM_CORES=$(V12_THREADS)

V12_SLICE_STEP = $(V12_SLICE_ORFS) ECO_DIR=$(abspath $(V12_SLICE_BUILD)) run RUN_SCRIPT=$(abspath $(1)) \
                   RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Packages first, then the slice's files, the top level's left out
V12_SLICE_FILES = $(shell cd $(V12_SOURCE)/rtl 2>/dev/null && LC_ALL=C ls l2p_pkg.sv; \
                    LC_ALL=C ls *_pkg.sv | grep -vx l2p_pkg.sv; \
                    LC_ALL=C ls *.sv | grep -v '_pkg\.sv$$' | grep -v '^l2p_top')

$(V12_SLICE_BUILD)/synth.key: $(V12_SOURCE)/rtl.done FORCE
	@$(CONTENT_KEY) $@ $(addprefix $(V12_SOURCE)/rtl/,$(V12_SLICE_FILES)) $(l2p_slice_SDC) tools/synth.tcl tools/tools.mk

$(V12_SLICE_BUILD)/synth_full.v: $(V12_SLICE_BUILD)/synth.key
	mkdir -p $(V12_SLICE_BUILD)/synthesis
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(V12_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$(l2p_slice_MACRO_LIBS)" \
	  $(SYNTH_RUN) l2p_slice $(l2p_slice_SDC) $(V12_SLICE_BUILD)/synthesis "$(l2p_slice_BOXES)" \
	  $(addprefix $(V12_SOURCE)/rtl/,$(V12_SLICE_FILES)) \
	  > $(V12_SLICE_BUILD)/synthesis/synth.log 2>&1 || (tail -20 $(V12_SLICE_BUILD)/synthesis/synth.log; exit 1)
	grep -E "^Note: \[FLOW-04[0-2]\]" $(V12_SLICE_BUILD)/synthesis/synth.log
	cp $(V12_SLICE_BUILD)/synthesis/synth.v $@

# ----------------------------------------------------------------------------
# Start from the routed ECO slice
# ----------------------------------------------------------------------------

$(V12_SLICE_BUILD)/frozen.done: $(ECO_BUILD)/gds.done
	mkdir -p $(V12_SLICE_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(V12_SLICE_RESULTS)/eco_0_frozen.odb
	cp $(ECO_RESULTS)/6_final.sdc $(V12_SLICE_RESULTS)/eco.sdc
	cp $(ECO_BUILD)/routed.def $(V12_SLICE_BUILD)/frozen.def
	touch $@

# ----------------------------------------------------------------------------
# ECO netlist with the slice's module ports kept
# ----------------------------------------------------------------------------

# Release 1.2 keeps every module's logic and drives some module input pins
# anew. The ECO netlist keeps the ports of the slice's modules, so that the
# old and the new signal at each such pin have nets of their own.
V12_KEPT_MODULES := $(sort $(basename $(filter l2p_slice_%,$(V12_SLICE_FILES))))
V12_KEPT_MODULES := $(filter-out l2p_slice_pkg,$(V12_KEPT_MODULES))
V12_REDRIVE      := flow/v1.2/redrive.txt

$(V12_SLICE_BUILD)/reference.key: $(V12_SLICE_BUILD)/synth.key FORCE
	@$(CONTENT_KEY) $@ $< tools/eco_reference.tcl

$(V12_SLICE_BUILD)/reference/reference.v: $(V12_SLICE_BUILD)/reference.key
	mkdir -p $(V12_SLICE_BUILD)/reference
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(V12_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$(l2p_slice_MACRO_LIBS)" \
	  $(SYNTH_EXE) tools/eco_reference.tcl l2p_slice $(l2p_slice_SDC) $(V12_SLICE_BUILD)/reference \
	  "$(V12_KEPT_MODULES)" $(addprefix $(V12_SOURCE)/rtl/,$(V12_SLICE_FILES)) \
	  > $(V12_SLICE_BUILD)/reference/reference.log 2>&1 || (tail -20 $(V12_SLICE_BUILD)/reference/reference.log; exit 1)
	test -f $@

# The 1.1 RTL with the same module ports kept, and its nets found in the
# routed slice: a redriven pin whose old net the routed slice no longer
# holds is followed into its module to the first nets that it does hold.
V12_OLD_FILES = $(shell cd $(V11_SOURCE)/rtl 2>/dev/null && LC_ALL=C ls l2p_pkg.sv; \
                  LC_ALL=C ls *_pkg.sv | grep -vx l2p_pkg.sv; \
                  LC_ALL=C ls *.sv | grep -v '_pkg\.sv$$' | grep -v '^l2p_top')
V12_OLD_MODULES := $(filter-out l2p_slice_spill,$(V12_KEPT_MODULES))

$(V12_SLICE_BUILD)/old_reference.key: $(V11_SOURCE)/rtl.done FORCE
	@$(CONTENT_KEY) $@ $(addprefix $(V11_SOURCE)/rtl/,$(V12_OLD_FILES)) tools/eco_reference.tcl tools/tools.mk

$(V12_SLICE_BUILD)/old_reference/reference.v: $(V12_SLICE_BUILD)/old_reference.key
	mkdir -p $(V12_SLICE_BUILD)/old_reference
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(V12_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$(l2p_slice_MACRO_LIBS)" \
	  $(SYNTH_EXE) tools/eco_reference.tcl l2p_slice $(l2p_slice_SDC) $(V12_SLICE_BUILD)/old_reference \
	  "$(V12_OLD_MODULES)" $(addprefix $(V11_SOURCE)/rtl/,$(V12_OLD_FILES)) \
	  > $(V12_SLICE_BUILD)/old_reference/reference.log 2>&1 || (tail -20 $(V12_SLICE_BUILD)/old_reference/reference.log; exit 1)
	test -f $@

$(V12_SLICE_BUILD)/old_match.txt: $(V12_SLICE_BUILD)/old_reference/reference.v $(ECO_BUILD)/gds.done flow/eco/eco_match.py
	python3 flow/eco/eco_match.py --frozen $(ECO_BUILD)/routed.v --eco $(V12_SLICE_BUILD)/old_reference/reference.v \
	  --liberty $(ECO_MATCH_LIBS) --out $@.part
	mv $@.part $@

$(V12_SLICE_BUILD)/redrive.key: $(V12_SLICE_BUILD)/reference.key $(V12_SLICE_BUILD)/old_reference.key FORCE
	@$(CONTENT_KEY) $@ $(V12_SLICE_BUILD)/reference.key $(V12_SLICE_BUILD)/old_reference.key $(V12_REDRIVE) \
	  flow/v1.2/redrive_nets.py flow/v1.2/lane_mux.py

$(V12_SLICE_BUILD)/redrive.txt: $(V12_SLICE_BUILD)/redrive.key $(V12_SLICE_BUILD)/reference/reference.v $(V12_SLICE_BUILD)/old_match.txt
	python3 flow/v1.2/redrive_nets.py --pins $(V12_REDRIVE) --new u_spill \
	  --modules $(V12_SLICE_BUILD)/reference/reference_modules.v --flat $(V12_SLICE_BUILD)/reference/reference.v \
	  --old-modules $(V12_SLICE_BUILD)/old_reference/reference_modules.v \
	  --old-flat $(V12_SLICE_BUILD)/old_reference/reference.v --old-match $(V12_SLICE_BUILD)/old_match.txt \
	  --routed $(ECO_BUILD)/routed.v --liberty $(ECO_MATCH_LIBS) --endpoints $(V12_SLICE_BUILD)/reached.txt --out $@.part
	cat $(V12_SLICE_ENDPOINTS) $(V12_SLICE_BUILD)/reached.txt > $(V12_SLICE_BUILD)/endpoints.txt
	mv $@.part $@

# The codeword lanes' new value is the spill logic's 2:1 multiplexer in
# front of the buffer's read: the ECO netlist gains one in front of each
# routed lane, so the patch does not rebuild the read.
V12_LANES := $(V12_SLICE_BUILD)/lanes

$(V12_LANES)/redrive.txt: $(V12_SLICE_BUILD)/redrive.txt $(V12_SLICE_BUILD)/match.txt
	mkdir -p $(V12_LANES)
	python3 flow/v1.2/lane_mux.py --flat $(V12_SLICE_BUILD)/reference/reference.v \
	  --modules $(V12_SLICE_BUILD)/reference/reference_modules.v --match $(V12_SLICE_BUILD)/match.txt \
	  --redrive $(V12_SLICE_BUILD)/redrive.txt --pin u_resolve/held_codeword --new u_spill \
	  --liberty $(ECO_MATCH_LIBS) --out-netlist $(V12_LANES)/reference.v \
	  --out-match $(V12_LANES)/match.txt --out-redrive $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Match, patch, placement and repair, routing, trim
# ----------------------------------------------------------------------------

$(V12_SLICE_BUILD)/match.key: $(V12_SLICE_BUILD)/reference.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_match.py

$(V12_SLICE_BUILD)/match.txt: $(V12_SLICE_BUILD)/match.key $(V12_SLICE_BUILD)/reference/reference.v $(ECO_BUILD)/gds.done
	python3 flow/eco/eco_match.py --frozen $(ECO_BUILD)/routed.v --eco $(V12_SLICE_BUILD)/reference/reference.v \
	  --liberty $(ECO_MATCH_LIBS) --out $@.part
	mv $@.part $@

# Every change is a redriven pin or a copied cone. The new registers' clock
# leaves are then split where they outgrow the tree's largest leaf.
$(V12_SLICE_BUILD)/patch.key: $(V12_SLICE_BUILD)/match.key $(V12_SLICE_BUILD)/redrive.key FORCE
	@$(CONTENT_KEY) $@ $(V12_SLICE_BUILD)/match.key $(V12_SLICE_BUILD)/redrive.key $(V12_SLICE_ENDPOINTS) \
	  flow/eco/eco_patch.tcl flow/eco/eco_netlist.tcl flow/v1.1/clock_leaves.tcl flow/v1.2/endpoint_diff.py

$(V12_SLICE_BUILD)/patch.done: $(V12_SLICE_BUILD)/patch.key $(V12_LANES)/redrive.txt $(V12_SLICE_BUILD)/frozen.done
	rm -f $(V12_SLICE_RESULTS)/eco_[1-4]_* $(V12_SLICE_RESULTS)/[56]_*
	ECO_NETLIST=$(abspath $(V12_LANES)/reference.v) ECO_MATCH=$(abspath $(V12_LANES)/match.txt) \
	ECO_ENDPOINTS=$(abspath $(V12_SLICE_BUILD)/endpoints.txt) ECO_CORRECTION=/dev/null \
	ECO_REDRIVE=$(abspath $(V12_LANES)/redrive.txt) ECO_MATCH_ESCAPED=1 \
	ECO_FROZEN_CHAINS=$(abspath $(ECO_BUILD)/scan_chains.txt) ECO_REUSE=1 \
	  $(call V12_SLICE_STEP,flow/eco/eco_patch.tcl)
	test -f $(V12_SLICE_RESULTS)/eco_1_patch.odb
	python3 flow/v1.2/endpoint_diff.py --eco $(V12_LANES)/reference.v --patched $(V12_SLICE_BUILD)/patched.v \
	  --liberty $(ECO_MATCH_LIBS) --out $(V12_SLICE_BUILD)/endpoint_diff.txt
	$(call V12_SLICE_STEP,flow/v1.1/clock_leaves.tcl)
	touch $@

$(V12_SLICE_BUILD)/place.key: $(V12_SLICE_BUILD)/patch.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_place.tcl flow/common/stages.mk

$(V12_SLICE_BUILD)/place.done: $(V12_SLICE_BUILD)/place.key $(V12_SLICE_BUILD)/patch.done
	rm -f $(V12_SLICE_RESULTS)/eco_[2-4]_* $(V12_SLICE_RESULTS)/[56]_*
	ECO_FIXED_PLACES=1 $(call V12_SLICE_STEP,flow/eco/eco_place.tcl)
	test -f $(V12_SLICE_RESULTS)/eco_2_place.odb
	touch $@

$(V12_SLICE_BUILD)/route.key: $(V12_SLICE_BUILD)/place.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_route.tcl

$(V12_SLICE_BUILD)/route.done: $(V12_SLICE_BUILD)/route.key $(V12_SLICE_BUILD)/place.done
	rm -f $(V12_SLICE_RESULTS)/eco_[3-4]_* $(V12_SLICE_RESULTS)/[56]_*
	$(call V12_SLICE_STEP,flow/eco/eco_route.tcl)
	test -f $(V12_SLICE_RESULTS)/eco_3_route.odb
	touch $@

$(V12_SLICE_BUILD)/trim.key: $(V12_SLICE_BUILD)/route.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_trim.tcl

$(V12_SLICE_BUILD)/trim.done: $(V12_SLICE_BUILD)/trim.key $(V12_SLICE_BUILD)/route.done
	rm -f $(V12_SLICE_RESULTS)/eco_4_* $(V12_SLICE_RESULTS)/[56]_*
	ECO_TRIM_REPORT=$(abspath $(V12_SLICE_BUILD)/eco_trim.rpt) $(call V12_SLICE_STEP,flow/eco/eco_trim.tcl)
	cp $(V12_SLICE_RESULTS)/eco_4_trim.odb $(V12_SLICE_RESULTS)/5_route.odb
	cp $(V12_SLICE_RESULTS)/eco.sdc $(V12_SLICE_RESULTS)/5_route.sdc
	touch $@

# ----------------------------------------------------------------------------
# Extraction, GDS, change count and views
# ----------------------------------------------------------------------------

$(V12_SLICE_BUILD)/gds.done: $(V12_SLICE_BUILD)/trim.done $(GDS_KEY)
	rm -f $(V12_SLICE_RESULTS)/6_*
	$(V12_SLICE_ORFS) do-finish do-gds
	$(GDS_DATES) $(V12_SLICE_RESULTS)/6_1_merged.gds $(V12_SLICE_RESULTS)/6_final.gds
	$(V12_SLICE_ORFS) REPORT_STAGE=route REPORT_DIR=$(abspath $(V12_SLICE_BUILD)) \
	  run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)
	ECO_COUNT_LIMIT=2000 ECO_COUNT_DB=6_final.odb ECO_COUNT_REPORT=$(abspath $(V12_SLICE_BUILD)/eco_cells.rpt) \
	  $(call V12_SLICE_STEP,flow/eco/eco_count.tcl)
	cp $(V12_SLICE_RESULTS)/6_final.def $(V12_SLICE_BUILD)/routed.def
	cp $(V12_SLICE_RESULTS)/6_final.v $(V12_SLICE_BUILD)/routed.v
	cp $(V12_SLICE_RESULTS)/6_final.spef $(V12_SLICE_BUILD)/routed.spef
	touch $@

V12_SLICE_HANDOFF := $(V12_SLICE_VIEWS)/l2p_slice.lef $(V12_SLICE_VIEWS)/l2p_slice_slow.lib \
                     $(V12_SLICE_VIEWS)/l2p_slice_typical.lib $(V12_SLICE_VIEWS)/l2p_slice_fast.lib \
                     $(V12_SLICE_VIEWS)/l2p_slice.gds

$(V12_SLICE_VIEWS)/views.key: FORCE
	@mkdir -p $(V12_SLICE_VIEWS)
	@$(CONTENT_KEY) $@ flow/common/views.tcl

# The top's routes stand only on the released slice's abstract, so E4 must
# present the same one.
$(V12_SLICE_HANDOFF) &: $(V12_SLICE_BUILD)/gds.done $(V12_SLICE_VIEWS)/views.key
	mkdir -p $(V12_SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(V12_SLICE_ORFS) CORNERS=$$corner VIEWS_DIR=$(abspath $(V12_SLICE_VIEWS)) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) || exit 1; \
	done
	cmp $(V12_SLICE_VIEWS)/l2p_slice.lef $(ECO_VIEWS_DIR)/l2p_slice.lef \
	  || { echo "v12: the E4 slice's LEF differs from the released slice's"; exit 1; }
	cp $(V12_SLICE_RESULTS)/6_final.gds $(V12_SLICE_VIEWS)/l2p_slice.gds
	cp $(V12_SLICE_RESULTS)/6_final.v $(V12_SLICE_VIEWS)/l2p_slice.v
	cp $(V12_SLICE_RESULTS)/6_final.spef $(V12_SLICE_VIEWS)/l2p_slice.spef
	cp $(l2p_slice_SDC) $(V12_SLICE_VIEWS)/l2p_slice.sdc

.PHONY: v12-slice-synth v12-slice-patch v12-slice-place v12-slice-route v12-slice-trim v12-slice
v12-slice-synth: $(V12_SLICE_BUILD)/synth_full.v
v12-slice-patch: $(V12_SLICE_BUILD)/patch.done
v12-slice-place: $(V12_SLICE_BUILD)/place.done
v12-slice-route: $(V12_SLICE_BUILD)/route.done
v12-slice-trim: $(V12_SLICE_BUILD)/trim.done
v12-slice: $(V12_SLICE_BUILD)/gds.done $(V12_SLICE_HANDOFF)

# ============================================================================
# Top: the routed 1.1 top with four E4 slices
# ============================================================================

# Release 1.2 leaves the top's RTL as it is, and E4 keeps the slice's
# outline, pins and port budgets, so the routed 1.1 top stands. Its GDS is
# merged again with E4's, and its views are written again from E4's.

V12_TOP_BUILD   := $(FLOW_BUILD)/l2p_top_v12
V12_TOP_RESULTS := $(V12_TOP_BUILD)/results/asap7/l2p_top/$(V12_SLICE_VARIANT)
V12_TOP_VIEWS   := $(V12_TOP_BUILD)/views

V12_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/l2p_top/config.mk) \
                 WORK_HOME=$(abspath $(V12_TOP_BUILD)) FLOW_VARIANT=$(V12_SLICE_VARIANT) \
                 SLICE_VIEWS_DIR=$(abspath $(V12_SLICE_VIEWS)) \
                 SDC_FILE=$(abspath $(l2p_top_SDC)) LEVEL_SDC=$(abspath $(l2p_top_SDC)) \
                 DONT_USE_CELLS="$(DONT_USE_LIST)" NUM_CORES=$(V12_THREADS)

$(V12_TOP_BUILD)/gds.done: $(V11_BUILD)/gds.done $(V12_SLICE_HANDOFF) $(GDS_KEY)
	rm -rf $(V12_TOP_RESULTS)
	mkdir -p $(V12_TOP_RESULTS) $(V12_TOP_BUILD)/logs/asap7/l2p_top/$(V12_SLICE_VARIANT) \
	  $(V12_TOP_BUILD)/reports/asap7/l2p_top/$(V12_SLICE_VARIANT)
	cp $(addprefix $(V11_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) $(V12_TOP_RESULTS)/
	$(V12_TOP_ORFS) do-gds
	$(GDS_DATES) $(V12_TOP_RESULTS)/6_1_merged.gds $(V12_TOP_RESULTS)/6_final.gds
	cp $(V12_TOP_RESULTS)/6_final.def $(V12_TOP_BUILD)/routed.def
	cp $(V12_TOP_RESULTS)/6_final.v $(V12_TOP_BUILD)/routed.v
	cp $(V12_TOP_RESULTS)/6_final.spef $(V12_TOP_BUILD)/routed.spef
	cmp $(V12_TOP_BUILD)/routed.def $(V11_BUILD)/routed.def
	touch $@

V12_TOP_HANDOFF := $(V12_TOP_VIEWS)/l2p_top.lef $(V12_TOP_VIEWS)/l2p_top_slow.lib \
                   $(V12_TOP_VIEWS)/l2p_top_typical.lib $(V12_TOP_VIEWS)/l2p_top_fast.lib \
                   $(V12_TOP_VIEWS)/l2p_top.gds

$(V12_TOP_VIEWS)/views.key: FORCE
	@mkdir -p $(V12_TOP_VIEWS)
	@$(CONTENT_KEY) $@ flow/common/views.tcl

$(V12_TOP_HANDOFF) &: $(V12_TOP_BUILD)/gds.done $(V12_TOP_VIEWS)/views.key
	mkdir -p $(V12_TOP_VIEWS)
	for corner in slow typical fast; do \
	  $(V12_TOP_ORFS) CORNERS=$$corner VIEWS_DIR=$(abspath $(V12_TOP_VIEWS)) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) || exit 1; \
	done
	cp $(V12_TOP_RESULTS)/6_final.gds $(V12_TOP_VIEWS)/l2p_top.gds
	cp $(V12_TOP_RESULTS)/6_final.v $(V12_TOP_VIEWS)/l2p_top.v
	cp $(V12_TOP_RESULTS)/6_final.spef $(V12_TOP_VIEWS)/l2p_top.spef
	cp $(l2p_top_SDC) $(V12_TOP_VIEWS)/l2p_top.sdc

.PHONY: v12-top v12
v12-top: $(V12_TOP_BUILD)/gds.done $(V12_TOP_HANDOFF)
v12: v12-slice v12-top

# ============================================================================
# Bench, model and the new run on the 1.1 RTL
# ============================================================================

# The bench of release 1.2 on its RTL, as sign-off runs it, and its mutants.
# The run fill_bound on the 1.1 RTL must fail, since there a fill is
# dropped whenever the held-UPDATE buffer is full.
V12_TEST_OUT  := $(SIGNOFF_OUT)/l2p_top_v12.test
V12_ON_V11    := $(V12_BUILD)/fill_bound_on_v11_rtl

.PHONY: v12-test v12-mutants v12-fill-bound-v11 model-v12
v12-test: v12-sources
	$(SIGNOFF) signoff/l2p_top_v12.toml --only lock,design,bench,coverage --out $(V12_TEST_OUT)

v12-mutants: v12-sources
	$(SIGNOFF) signoff/l2p_top_v12.toml --only mutants --out $(SIGNOFF_OUT)/l2p_top_v12.mutants

v12-fill-bound-v11: $(V12_SOURCE)/tb.done $(V11_SOURCE)/rtl.done
	$(call BENCH_FILE_LIST,$(V12_ON_V11),$(V11_SOURCE)/rtl,$(V12_SOURCE)/tb)
	@if $(SIMULATE) l2p_tb $(V12_ON_V11)/files.f $(V12_ON_V11)/fill_bound.log +test=fill_bound; then \
	  echo "v12-fill-bound-v11: the 1.1 RTL passed the fill_bound run"; exit 1; \
	fi
	grep "^BENCH FAIL" $(V12_ON_V11)/fill_bound.log | head -8
	@echo "v12-fill-bound-v11: the 1.1 RTL fails the fill_bound run, as it must"

model-v12: $(V12_SOURCE)/model.done
	MODEL_OUT=$(abspath $(V12_BUILD)/model_out) bash $(V12_SOURCE)/model/run.sh

# ============================================================================
# Project checks of the 1.2 design
# ============================================================================

# Flat timing of the 1.2 top with four E4 slices, equivalence of both routed
# levels with the 1.2 RTL, scan shift through their chains and the
# four-state reset check of the 1.2 RTL
V12_SLICE_RTL = $(addprefix $(V12_SOURCE)/rtl/,$(V12_SLICE_FILES))
V12_TOP_RTL   = $(addprefix $(V12_SOURCE)/rtl/,$(V11_RTL_FILES))

.PHONY: flat-timing-v12 equiv-v12 scan-shift-v12 reset-x-v12 checks-v12
flat-timing-v12:
	$(MAKE) flat-timing FLAT_SLICE=l2p_slice_v12 FLAT_TOP=l2p_top_v12 FLAT_DIR=$(CHECKS_DIR)/flat_timing_v12

equiv-v12: $(V12_SOURCE)/rtl.done
	@status=0; \
	echo "equivalence: l2p_slice_v12, $(call level_netlist,l2p_slice_v12)"; \
	$(EQUIV_RUN) l2p_slice $(call level_netlist,l2p_slice_v12) $(EQUIV_DIR)/l2p_slice_v12 "clk" "" $(V12_SLICE_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_slice_v12); }; \
	echo "equivalence: l2p_top_v12, $(call level_netlist,l2p_top_v12), slices boxed"; \
	$(EQUIV_RUN) l2p_top $(call level_netlist,l2p_top_v12) $(EQUIV_DIR)/l2p_top_v12 "clk reg_clk" "l2p_slice" $(V12_TOP_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_top_v12); }; \
	exit $$status

scan-shift-v12:
	@status=0; \
	echo "scan shift: l2p_slice_v12"; \
	$(SCAN_SHIFT) --bench scan_shift_slice_tb --chains $(V12_SLICE_BUILD)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_slice_v12) --out $(SCAN_DIR)/l2p_slice_v12 || status=1; \
	echo "scan shift: l2p_top_v12 flat with the E4 slice netlists"; \
	$(SCAN_SHIFT) --bench scan_shift_top_tb --chains $(V11_BUILD)/scan_chains.txt \
	  --netlist $(call level_netlist,l2p_top_v12) --slice-netlist $(call level_netlist,l2p_slice_v12) \
	  --slice-chains $(V12_SLICE_BUILD)/scan_chains.txt --out $(SCAN_DIR)/flat_v12 || status=1; \
	exit $$status

reset-x-v12: $(V12_SOURCE)/rtl.done
	RESET_X_RTL=$(V12_SOURCE)/rtl bash scripts/check_reset_x.sh

checks-v12: flat-timing-v12 equiv-v12 scan-shift-v12 reset-x-v12
