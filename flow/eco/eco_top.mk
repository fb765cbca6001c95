# ============================================================================
# eco_top.mk : top level that reads four ECO slices
# ============================================================================

# The ECO keeps the slice's outline, pins and port budgets, so the top's
# routed layout stands. Only the views that the top reads change: its GDS
# is merged again with the ECO slice's, and its timing views are written
# again from the ECO slice's timing views.

ECO_TOP_BUILD   ?= $(FLOW_BUILD)/l2p_top_eco
ECO_TOP_RESULTS := $(ECO_TOP_BUILD)/results/asap7/l2p_top/$(ECO_VARIANT)
ECO_TOP_VIEWS   := $(ECO_TOP_BUILD)/views

ECO_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/l2p_top/config.mk) \
                 WORK_HOME=$(abspath $(ECO_TOP_BUILD)) FLOW_VARIANT=$(ECO_VARIANT) \
                 SLICE_VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) \
                 SDC_FILE=$(abspath $(l2p_top_SDC)) LEVEL_SDC=$(abspath $(l2p_top_SDC)) \
                 DONT_USE_CELLS="$(DONT_USE_LIST)" NUM_CORES=$(ECO_THREADS)

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

# The top's routes were made against the frozen slice's abstract, so the
# ECO slice must present the same one.
$(ECO_TOP_BUILD)/abstract.done: $(ECO_HANDOFF) $(l2p_slice_HANDOFF)
	mkdir -p $(ECO_TOP_BUILD)
	cmp $(ECO_VIEWS_DIR)/l2p_slice.lef $(l2p_slice_VIEWS_DIR)/l2p_slice.lef \
	  || { echo "eco top: the ECO slice's LEF differs from the frozen slice's"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

$(ECO_TOP_BUILD)/gds.done: $(ECO_TOP_BUILD)/abstract.done $(l2p_top_DIR)/gds.done $(GDS_KEY)
	rm -rf $(ECO_TOP_RESULTS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_BUILD)/logs/asap7/l2p_top/$(ECO_VARIANT) \
	  $(ECO_TOP_BUILD)/reports/asap7/l2p_top/$(ECO_VARIANT)
	cp $(addprefix $(l2p_top_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) $(ECO_TOP_RESULTS)/
	$(ECO_TOP_ORFS) do-gds
	$(GDS_DATES) $(ECO_TOP_RESULTS)/6_1_merged.gds $(ECO_TOP_RESULTS)/6_final.gds
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_BUILD)/routed.def
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_BUILD)/routed.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_BUILD)/routed.spef
	touch $@

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

ECO_TOP_HANDOFF := $(ECO_TOP_VIEWS)/l2p_top.lef $(ECO_TOP_VIEWS)/l2p_top_slow.lib \
                   $(ECO_TOP_VIEWS)/l2p_top_typical.lib $(ECO_TOP_VIEWS)/l2p_top_fast.lib \
                   $(ECO_TOP_VIEWS)/l2p_top.gds

# The views are written again when their script's content changes, not its date
$(ECO_TOP_VIEWS)/views.key: FORCE
	@mkdir -p $(ECO_TOP_VIEWS)
	@$(CONTENT_KEY) $@ flow/common/views.tcl

$(ECO_TOP_HANDOFF) &: $(ECO_TOP_BUILD)/gds.done $(ECO_TOP_VIEWS)/views.key
	mkdir -p $(ECO_TOP_VIEWS)
	for corner in slow typical fast; do \
	  $(ECO_TOP_ORFS) CORNERS=$$corner VIEWS_DIR=$(abspath $(ECO_TOP_VIEWS)) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) || exit 1; \
	done
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)/l2p_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_VIEWS)/l2p_top.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_VIEWS)/l2p_top.spef
	cp $(l2p_top_SDC) $(ECO_TOP_VIEWS)/l2p_top.sdc

.PHONY: eco-top-gds eco-top-views eco-top
eco-top-gds: $(ECO_TOP_BUILD)/gds.done
eco-top-views: $(ECO_TOP_HANDOFF)
eco-top: eco-top-gds eco-top-views
