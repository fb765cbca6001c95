# ============================================================================
# eco.mk : late ECO of the routed slice
# ============================================================================

# The ECO starts from the frozen slice's routed database and never writes
# into the frozen build folders. Each step saves its database, and a step
# is redone when the content of its inputs changes.

ECO_BUILD     ?= $(FLOW_BUILD)/l2p_slice_eco
ECO_SOURCE    ?= $(PATCHED)/eco
ECO_RTL_DIR   ?= $(ECO_SOURCE)/rtl
ECO_PATCH     ?= eco/rtl.patch
ECO_VARIANT   ?= eco
ECO_ENDPOINTS ?= flow/eco/endpoints.txt
ECO_CORRECTION ?= flow/eco/dirty_correction.txt
ECO_THREADS   := 4
ECO_REUSE     ?= 1

ECO_FROZEN    := $(l2p_slice_RESULTS)
ECO_RESULTS   := $(ECO_BUILD)/results/asap7/l2p_slice/$(ECO_VARIANT)
ECO_VIEWS_DIR := $(ECO_BUILD)/views

# The stock flow runs on the ECO's own work folder and variant, with the
# frozen slice's settings, on four threads.
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/l2p_slice/config.mk) \
             WORK_HOME=$(abspath $(ECO_BUILD)) FLOW_VARIANT=$(ECO_VARIANT) \
             SDC_FILE=$(abspath $(l2p_slice_SDC)) LEVEL_SDC=$(abspath $(l2p_slice_SDC)) \
             DONT_USE_CELLS="$(DONT_USE_LIST)" NUM_CORES=$(ECO_THREADS)

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

$(eval $(call PATCHED_COPY,$(ECO_SOURCE)/rtl,rtl,$(ECO_PATCH)))

.PHONY: eco-rtl
eco-rtl: $(ECO_SOURCE)/rtl.done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice's file list, taken from the patched folder once it exists:
# packages first, the top level's files left out.
ECO_RTL_FILES = $(shell cd $(ECO_RTL_DIR) 2>/dev/null && LC_ALL=C ls l2p_pkg.sv; \
                  LC_ALL=C ls *_pkg.sv | grep -vx l2p_pkg.sv; \
                  LC_ALL=C ls *.sv | grep -v '_pkg\.sv$$' | grep -v '^l2p_top')

$(ECO_BUILD)/synth.key: $(if $(filter $(ECO_SOURCE)/rtl,$(ECO_RTL_DIR)),$(ECO_SOURCE)/rtl.done) FORCE
	@$(CONTENT_KEY) $@ $(addprefix $(ECO_RTL_DIR)/,$(ECO_RTL_FILES)) $(l2p_slice_SDC) tools/synth.tcl tools/tools.mk

$(ECO_BUILD)/synth_full.v: $(ECO_BUILD)/synth.key
	mkdir -p $(ECO_BUILD)/synthesis
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(ECO_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$(l2p_slice_MACRO_LIBS)" \
	  $(SYNTH_RUN) l2p_slice $(l2p_slice_SDC) $(ECO_BUILD)/synthesis "$(l2p_slice_BOXES)" \
	  $(addprefix $(ECO_RTL_DIR)/,$(ECO_RTL_FILES)) \
	  > $(ECO_BUILD)/synthesis/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synthesis/synth.log; exit 1)
	grep -E "^Note: \[FLOW-04[0-2]\]" $(ECO_BUILD)/synthesis/synth.log
	cp $(ECO_BUILD)/synthesis/synth.v $@

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth_full.v

# ----------------------------------------------------------------------------
# Start from the frozen database
# ----------------------------------------------------------------------------

# The frozen routed DEF is the start of the frozen-layout comparison of
# sign-off.
$(ECO_BUILD)/frozen.done: $(l2p_slice_DIR)/gds.done
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROZEN)/6_final.odb $(ECO_RESULTS)/eco_0_frozen.odb
	cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/eco.sdc
	cp $(l2p_slice_DIR)/routed.def $(ECO_BUILD)/frozen.def
	touch $@

# ----------------------------------------------------------------------------
# Patch, placement and repair, routing
# ----------------------------------------------------------------------------

ECO_STEP = $(ECO_ORFS) ECO_DIR=$(abspath $(ECO_BUILD)) run RUN_SCRIPT=$(abspath flow/eco/$(1).tcl) \
             RUN_LOG_NAME_STEM=$(1)

# The ECO RTL with the cache state kept as a module of its own, so that the
# nets at its pins name the signals that the dirty correction reads
ECO_REFERENCE_MODULES := l2p_slice_cache_state

$(ECO_BUILD)/reference.key: $(ECO_BUILD)/synth.key FORCE
	@$(CONTENT_KEY) $@ $< tools/eco_reference.tcl

$(ECO_BUILD)/reference/reference.v: $(ECO_BUILD)/reference.key
	mkdir -p $(ECO_BUILD)/reference
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(ECO_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$(l2p_slice_MACRO_LIBS)" \
	  $(SYNTH_EXE) tools/eco_reference.tcl l2p_slice $(l2p_slice_SDC) $(ECO_BUILD)/reference \
	  "$(ECO_REFERENCE_MODULES)" $(addprefix $(ECO_RTL_DIR)/,$(ECO_RTL_FILES)) \
	  > $(ECO_BUILD)/reference/reference.log 2>&1 || (tail -20 $(ECO_BUILD)/reference/reference.log; exit 1)
	test -f $@

# Signals of the ECO netlist that the frozen layout already carries, proved
# on the frozen routed netlist, and the nets of the correction's signals
ECO_MATCH_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF, \
                   $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

$(ECO_BUILD)/match.key: $(ECO_BUILD)/synth.key $(ECO_BUILD)/reference.key FORCE
	@$(CONTENT_KEY) $@ $(ECO_BUILD)/synth.key $(ECO_BUILD)/reference.key flow/eco/eco_match.py $(ECO_CORRECTION)

$(ECO_BUILD)/match.txt: $(ECO_BUILD)/match.key $(ECO_BUILD)/synth_full.v $(ECO_BUILD)/reference/reference.v
	python3 flow/eco/eco_match.py --frozen $(l2p_slice_DIR)/routed.v --eco $(ECO_BUILD)/synth_full.v \
	  --liberty $(ECO_MATCH_LIBS) --reference $(ECO_BUILD)/reference/reference.v \
	  --reference-modules $(ECO_BUILD)/reference/reference_modules.v --signals $(ECO_CORRECTION) \
	  --out $@.part
	mv $@.part $@

$(ECO_BUILD)/patch.key: $(ECO_BUILD)/match.key FORCE
	@$(CONTENT_KEY) $@ $< $(ECO_ENDPOINTS) $(ECO_CORRECTION) flow/eco/eco_patch.tcl flow/eco/eco_netlist.tcl

$(ECO_BUILD)/patch.done: $(ECO_BUILD)/patch.key $(ECO_BUILD)/match.txt $(ECO_BUILD)/frozen.done
	rm -f $(ECO_RESULTS)/eco_[1-3]_* $(ECO_RESULTS)/[56]_*
	ECO_NETLIST=$(abspath $(ECO_BUILD)/synth_full.v) ECO_MATCH=$(abspath $(ECO_BUILD)/match.txt) \
	ECO_ENDPOINTS=$(abspath $(ECO_ENDPOINTS)) ECO_CORRECTION=$(abspath $(ECO_CORRECTION)) \
	ECO_FROZEN_CHAINS=$(abspath $(l2p_slice_DIR)/scan_chains.txt) \
	ECO_REUSE=$(ECO_REUSE) \
	  $(call ECO_STEP,eco_patch)
	test -f $(ECO_RESULTS)/eco_1_patch.odb
	touch $@

$(ECO_BUILD)/place.key: $(ECO_BUILD)/patch.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_place.tcl flow/common/stages.mk

$(ECO_BUILD)/place.done: $(ECO_BUILD)/place.key $(ECO_BUILD)/patch.done
	rm -f $(ECO_RESULTS)/eco_[2-3]_* $(ECO_RESULTS)/[56]_*
	$(call ECO_STEP,eco_place)
	test -f $(ECO_RESULTS)/eco_2_place.odb
	touch $@

$(ECO_BUILD)/route.key: $(ECO_BUILD)/place.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_route.tcl

$(ECO_BUILD)/route.done: $(ECO_BUILD)/route.key $(ECO_BUILD)/place.done
	rm -f $(ECO_RESULTS)/eco_3_* $(ECO_RESULTS)/[56]_*
	$(call ECO_STEP,eco_route)
	cp $(ECO_RESULTS)/eco_3_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/eco.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

.PHONY: eco-patch eco-place eco-route
eco-patch: $(ECO_BUILD)/patch.done
eco-place: $(ECO_BUILD)/place.done
eco-route: $(ECO_BUILD)/route.done

# ----------------------------------------------------------------------------
# Threshold voltage trim on the routed wires
# ----------------------------------------------------------------------------

# Cells on late paths take a faster threshold voltage of the same layout,
# so the routes stand. The trimmed database becomes the routed one that the
# finishing steps read.
$(ECO_BUILD)/trim.key: $(ECO_BUILD)/route.key FORCE
	@$(CONTENT_KEY) $@ $< flow/eco/eco_trim.tcl

$(ECO_BUILD)/trim.done: $(ECO_BUILD)/trim.key $(ECO_BUILD)/route.done
	rm -f $(ECO_RESULTS)/eco_4_* $(ECO_RESULTS)/[56]_*
	ECO_TRIM_REPORT=$(abspath $(ECO_BUILD)/eco_trim.rpt) $(call ECO_STEP,eco_trim)
	cp $(ECO_RESULTS)/eco_4_trim.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/eco.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

.PHONY: eco-trim
eco-trim: $(ECO_BUILD)/trim.done

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------

# $(1) database in the results folder, $(2) report
ECO_COUNT = ECO_COUNT_DB=$(1) ECO_COUNT_REPORT=$(abspath $(2)) $(call ECO_STEP,eco_count)

# ----------------------------------------------------------------------------
# Extraction, GDS and views
# ----------------------------------------------------------------------------

# The frozen flow's own finishing steps run on the ECO's variant: the final
# database, DEF, netlist and parasitics, the GDS merge, then the routed
# report and the change count.
$(ECO_BUILD)/gds.done: $(ECO_BUILD)/trim.done $(GDS_KEY)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish do-gds
	$(GDS_DATES) $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) REPORT_STAGE=route REPORT_DIR=$(abspath $(ECO_BUILD)) \
	  run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)
	$(call ECO_COUNT,6_final.odb,$(ECO_BUILD)/eco_cells.rpt)
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/routed.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/routed.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/routed.spef
	touch $@

ECO_HANDOFF := $(ECO_VIEWS_DIR)/l2p_slice.lef $(ECO_VIEWS_DIR)/l2p_slice_slow.lib \
               $(ECO_VIEWS_DIR)/l2p_slice_typical.lib $(ECO_VIEWS_DIR)/l2p_slice_fast.lib \
               $(ECO_VIEWS_DIR)/l2p_slice.gds

# The views are written again when their script's content changes, not its date
$(ECO_VIEWS_DIR)/views.key: FORCE
	@mkdir -p $(ECO_VIEWS_DIR)
	@$(CONTENT_KEY) $@ flow/common/views.tcl

$(ECO_HANDOFF) &: $(ECO_BUILD)/gds.done $(ECO_VIEWS_DIR)/views.key
	mkdir -p $(ECO_VIEWS_DIR)
	for corner in slow typical fast; do \
	  $(ECO_ORFS) CORNERS=$$corner VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/l2p_slice.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/l2p_slice.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS_DIR)/l2p_slice.spef
	cp $(l2p_slice_SDC) $(ECO_VIEWS_DIR)/l2p_slice.sdc

.PHONY: eco-gds eco-views eco
eco-gds: $(ECO_BUILD)/gds.done
eco-views: $(ECO_HANDOFF)
eco: eco-gds eco-views

# ----------------------------------------------------------------------------
# Frozen table of sign-off
# ----------------------------------------------------------------------------

# The ECO's legalization and repair moved frozen standard cells beside its
# new ones. The sign-off table lists them, with the removed cells, so that
# its placement check holds every macro and every other cell to its place.
ECO_FROZEN_TABLE := signoff/l2p_slice_eco.frozen.toml

.PHONY: frozen-except-eco
frozen-except-eco: $(ECO_BUILD)/gds.done
	python3 flow/eco/frozen_except.py --start $(ECO_BUILD)/frozen.def --final $(ECO_BUILD)/routed.def \
	  --keep pins,pin_order,outline,ports,clock_tree,placement \
	  --except-patterns 'u_held_updates.superseded*,u_held_updates.merged*,u_miss_slots.fill_row_slot*' \
	  --reason "the ECO changes logic only: its new registers join the frozen clock tree at its leaves, it removes {removed} cells, and its legalization and repair moved {moved} frozen standard cells beside new cells by up to {largest} um; every macro and every other cell keeps its place" \
	  --out $(ECO_FROZEN_TABLE)
