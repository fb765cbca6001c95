# ============================================================================
# flow.mk : layout flow of the slice and the top, to GDS
# ============================================================================

# A stage is redone when the content of its inputs changes: each stage
# depends on a key file that scripts/content_key.sh rewrites only then, so a
# fresh checkout over the build cache redoes nothing.

FLOW_BUILD   := build
CONTENT_KEY  := scripts/content_key.sh
GDS_DATES    := python3 scripts/gds_dates.py
GDS_KEY      := $(FLOW_BUILD)/gds_dates.key
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_VARIANT := base
FLOW_LEVELS  := l2p_slice l2p_top

.PHONY: FORCE
FORCE:

# Every merged GDS gets fixed dates in its headers, so that the same
# layout gives the same bytes; each merge is redone when that script
# changes.
$(GDS_KEY): FORCE
	@$(CONTENT_KEY) $@ scripts/gds_dates.py

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_PACKAGES    := rtl/l2p_pkg.sv $(filter-out rtl/l2p_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_SHARED      := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) rtl/l2p_top%,$(sort $(wildcard rtl/*.sv)))
l2p_slice_RTL   ?= $(RTL_SHARED)
l2p_top_RTL     ?= $(RTL_SHARED) $(sort $(wildcard rtl/l2p_top*.sv))
l2p_slice_SDC   ?= constraints/l2p_slice.func.sdc
l2p_top_SDC     ?= constraints/l2p_top.func.sdc
l2p_slice_BOXES :=
l2p_top_BOXES   := l2p_slice

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the platform's own bars come first.
DONT_USE_LIST := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_VTS     := LVT RVT SLVT

l2p_slice_MACRO_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram7_64x256.lib fakeram7_128x64.lib)
l2p_top_MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Routed slice views for the top
# ----------------------------------------------------------------------------
SLICE_ABSTRACT := $(FLOW_BUILD)/l2p_slice/views
l2p_top_VIEWS   = $(SLICE_ABSTRACT)/l2p_slice.lef $(SLICE_ABSTRACT)/l2p_slice_slow.lib \
                  $(SLICE_ABSTRACT)/l2p_slice_fast.lib $(SLICE_ABSTRACT)/l2p_slice.gds

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(1) is the level, $(2) the run, which names its build folder and
# targets, and $(3) the flow variant. The stock flow runs in build/RUN with
# the level's config.mk, and its own steps are called by name so that the
# keys, not file dates, decide what runs. A run reads its RTL from RUN_RTL
# and the views of the levels below from RUN_VIEWS, and RUN_ORFS_ARGS
# gives it settings of its own, which stand in the file RUN_SETTINGS so
# that a change of them redoes the run from the floorplan.

define LEVEL_STAGES
$(2)_DIR     := $(FLOW_BUILD)/$(2)
$(2)_RESULTS := $(FLOW_BUILD)/$(2)/results/asap7/$(1)/$(3)
$(2)_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
                  WORK_HOME=$(abspath $(FLOW_BUILD)/$(2)) FLOW_VARIANT=$(3) \
                  SDC_FILE=$(abspath $$($(1)_SDC)) LEVEL_SDC=$(abspath $$($(1)_SDC)) \
                  DONT_USE_CELLS="$(DONT_USE_LIST)"$(if $($(2)_ORFS_ARGS), $($(2)_ORFS_ARGS))

$$($(2)_DIR)/synth.key: FORCE
	@$(CONTENT_KEY) $$@ $$($(2)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk

$$($(2)_DIR)/synth.v: $$($(2)_DIR)/synth.key
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VTS="$(SYNTH_VTS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE="$(DONT_USE_LIST)" SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	  $(SYNTH_RUN) $(1) $$($(1)_SDC) $$($(2)_DIR) "$$($(1)_BOXES)" $$($(2)_RTL) \
	  > $$($(2)_DIR)/synth.log 2>&1 || (tail -20 $$($(2)_DIR)/synth.log; exit 1)
	grep -E "^Note: \[FLOW-04[0-2]\]" $$($(2)_DIR)/synth.log

$$($(2)_DIR)/floorplan.key: $$($(2)_DIR)/synth.v FORCE
	@$(CONTENT_KEY) $$@ $$< $$($(1)_SDC) flow/$(1)/config.mk flow/common/stages.mk flow/common/dont_use.tcl flow/common/scan_swap.tcl \
	  flow/common/floorplan_def.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl $$($(2)_VIEWS) $$($(2)_SETTINGS)

$$($(2)_DIR)/floorplan.done: $$($(2)_DIR)/floorplan.key
	mkdir -p $$($(2)_RESULTS)
	rm -f $$($(2)_RESULTS)/[1-6]_*
	cp $$($(2)_DIR)/synth.v $$($(2)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(2)_RESULTS)/1_2_yosys.sdc
	$$($(2)_ORFS) do-1_synth do-floorplan
	$$($(2)_ORFS) DEF_DIR=$(abspath $$($(2)_DIR)) run RUN_SCRIPT=$(abspath flow/common/floorplan_def.tcl)
	touch $$@

$$($(2)_DIR)/place.key: $$($(2)_DIR)/floorplan.key FORCE
	@$(CONTENT_KEY) $$@ $$< flow/$(1)/pins.tcl flow/common/scan_stitch.tcl flow/common/place_repair.tcl \
	  flow/common/stage_report.tcl flow/common/slice_clock.tcl

$$($(2)_DIR)/place.done: $$($(2)_DIR)/place.key $$($(2)_DIR)/floorplan.done
	rm -f $$($(2)_RESULTS)/[3-6]_*
	$$($(2)_ORFS) do-place
	$$($(2)_ORFS) REPORT_STAGE=place REPORT_DIR=$(abspath $$($(2)_DIR)) \
	  run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)
	cp $$($(2)_RESULTS)/scan_chains.txt $$($(2)_DIR)/scan_chains.txt
	touch $$@

# Clock tree with setup and hold repair, then global routing with its
# repair. Each stage keeps its database in the results folder.
$$($(2)_DIR)/cts.key: $$($(2)_DIR)/place.key FORCE
	@$(CONTENT_KEY) $$@ $$< flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/slice_clock.tcl tools/tools.mk

$$($(2)_DIR)/cts.done: $$($(2)_DIR)/cts.key $$($(2)_DIR)/place.done
	rm -f $$($(2)_RESULTS)/[4-6]_*
	$$($(2)_ORFS) do-cts
	touch $$@

$$($(2)_DIR)/grt.key: $$($(2)_DIR)/cts.key FORCE
	@$(CONTENT_KEY) $$@ $$< flow/common/grt_repair.tcl flow/common/slice_clock.tcl flow/common/route_trim.tcl

$$($(2)_DIR)/grt.done: $$($(2)_DIR)/grt.key $$($(2)_DIR)/cts.done
	rm -f $$($(2)_RESULTS)/[5-6]_*
	$$($(2)_ORFS) do-grt
	touch $$@

# Detailed routing and filler cells. The router's own report of the
# violations left stays in the reports folder for the route check.
$$($(2)_DIR)/route.done: $$($(2)_DIR)/grt.done
	rm -f $$($(2)_RESULTS)/5_2_* $$($(2)_RESULTS)/5_3_* $$($(2)_RESULTS)/5_route* $$($(2)_RESULTS)/6_*
	$$($(2)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Extraction, the final database and DEF, and the routed report. The
# routed DEF, netlist and SPEF are copied beside the reports, where the
# route check, sign-off and the flat timing read them.
$(2)_ROUTED := $$($(2)_DIR)/routed.def $$($(2)_DIR)/routed.v $$($(2)_DIR)/routed.spef

$$($(2)_ROUTED) &: $$($(2)_DIR)/route.done
	rm -f $$($(2)_RESULTS)/6_*
	$$($(2)_ORFS) do-finish
	$$($(2)_ORFS) REPORT_STAGE=route REPORT_DIR=$(abspath $$($(2)_DIR)) \
	  run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl)
	cp $$($(2)_RESULTS)/6_final.def $$($(2)_DIR)/routed.def
	cp $$($(2)_RESULTS)/6_final.v $$($(2)_DIR)/routed.v
	cp $$($(2)_RESULTS)/6_final.spef $$($(2)_DIR)/routed.spef

# GDS merge, which CI leaves out
$$($(2)_DIR)/gds.done: $$($(2)_ROUTED) $(GDS_KEY)
	rm -f $$($(2)_RESULTS)/6_1_merged.gds $$($(2)_RESULTS)/6_final.gds
	$$($(2)_ORFS) do-gds
	$(GDS_DATES) $$($(2)_RESULTS)/6_1_merged.gds $$($(2)_RESULTS)/6_final.gds
	touch $$@

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) grt-$(2) route-$(2) routed-$(2) gds-$(2)
synth-$(2): $$($(2)_DIR)/synth.v
floorplan-$(2): $$($(2)_DIR)/floorplan.done
place-$(2): $$($(2)_DIR)/place.done
cts-$(2): $$($(2)_DIR)/cts.done
grt-$(2): $$($(2)_DIR)/grt.done
route-$(2): $$($(2)_DIR)/route.done
routed-$(2): $$($(2)_ROUTED)
gds-$(2): $$($(2)_DIR)/gds.done
endef

$(eval $(call LEVEL_STAGES,l2p_slice,l2p_slice,$(FLOW_VARIANT)))
$(eval $(call LEVEL_STAGES,l2p_top,l2p_top,$(FLOW_VARIANT)))

$(l2p_top_DIR)/floorplan.key: $(l2p_top_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off views of a routed level
# ----------------------------------------------------------------------------
# A LEF abstract and one timing view a corner, each corner in a session of
# its own, then the GDS, netlist, SPEF and constraints. The top's flow reads
# the slice's slow and fast views, sign-off the typical one too, and chip
# integration those of the top. $(1) is the level and $(2) the run.

define LEVEL_VIEWS
$(2)_VIEWS_DIR := $(FLOW_BUILD)/$(2)/views
$(2)_HANDOFF   := $$($(2)_VIEWS_DIR)/$(1).lef $$($(2)_VIEWS_DIR)/$(1)_slow.lib \
                  $$($(2)_VIEWS_DIR)/$(1)_typical.lib $$($(2)_VIEWS_DIR)/$(1)_fast.lib \
                  $$($(2)_VIEWS_DIR)/$(1).gds

$$($(2)_VIEWS_DIR)/views.key: $$($(2)_DIR)/grt.key FORCE
	@mkdir -p $$($(2)_VIEWS_DIR)
	@$(CONTENT_KEY) $$@ $$< flow/common/views.tcl

$$($(2)_HANDOFF) &: $$($(2)_VIEWS_DIR)/views.key $$($(2)_DIR)/gds.done
	for corner in slow typical fast; do \
	  $$($(2)_ORFS) CORNERS=$$$$corner VIEWS_DIR=$$(abspath $$($(2)_VIEWS_DIR)) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) || exit 1; \
	done
	cp $$($(2)_RESULTS)/6_final.gds $$($(2)_VIEWS_DIR)/$(1).gds
	cp $$($(2)_RESULTS)/6_final.v $$($(2)_VIEWS_DIR)/$(1).v
	cp $$($(2)_RESULTS)/6_final.spef $$($(2)_VIEWS_DIR)/$(1).spef
	cp $$($(1)_SDC) $$($(2)_VIEWS_DIR)/$(1).sdc

.PHONY: views-$(2)
views-$(2): $$($(2)_HANDOFF)
endef

$(eval $(call LEVEL_VIEWS,l2p_slice,l2p_slice))
$(eval $(call LEVEL_VIEWS,l2p_top,l2p_top))

.PHONY: views
views: views-l2p_slice views-l2p_top

# ----------------------------------------------------------------------------
# Route check
# ----------------------------------------------------------------------------
# Fails on an unrouted net, or on a violation that the router left and
# signoff/pending does not list for that level.

.PHONY: route-check route-check-bad
route-check: routed-l2p_slice routed-l2p_top
	for level in $(FLOW_LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_SUMMARY=$(FLOW_BUILD)/$$level/route_summary.txt CHECK_PENDING=signoff/pending \
	    CHECK_DRC=$(FLOW_BUILD)/$$level/reports/asap7/$$level/$(FLOW_VARIANT)/5_route_drc.rpt \
	    tclsh flow/common/route_check.tcl || exit 1; \
	done

# The check must fail on a summary with unrouted nets and unlisted
# router violations.
route-check-bad:
	if CHECK_LEVEL=l2p_slice CHECK_SUMMARY=tests/cases/route_bad/route_summary.txt CHECK_PENDING=signoff/pending \
	     CHECK_DRC=tests/cases/route_bad/5_route_drc.rpt tclsh flow/common/route_check.tcl; then \
	  echo "route-check-bad: the check passed a bad route"; exit 1; \
	else \
	  echo "route-check-bad: the check failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Floorplan check and pictures
# ----------------------------------------------------------------------------
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram7_128x64.lef fakeram_256x64.lef)

# $(1) is the level, $(2) an edit made to the placed design before the check.
FLOOR_CHECK = CHECK_LEVEL=$(1) CHECK_DEF=$(FLOW_BUILD)/$(1)/placed.def \
  CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/$(1)/floorplan.def \
  CHECK_CHAINS=$(FLOW_BUILD)/$(1)/scan_chains.txt \
  CHECK_CONFIG=flow/$(1)/config.mk $(if $(2),CHECK_EDIT=$(2)) \
  CHECK_LEFS="$(CHECK_LEFS) $(if $(filter l2p_top,$(1)),$(SLICE_ABSTRACT)/l2p_slice.lef)" \
  $(LAYOUT_RUN) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad pictures
check-floorplan: place-l2p_slice place-l2p_top
	$(call FLOOR_CHECK,l2p_slice)
	$(call FLOOR_CHECK,l2p_top)

# The check must fail on a slice whose lookup valid pin is moved east.
check-floorplan-bad: place-l2p_slice
	if $(call FLOOR_CHECK,l2p_slice,tests/cases/floorplan_bad/pin_side.tcl); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed as it must"; \
	fi

PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef) $(wildcard $(SLICE_ABSTRACT)/l2p_slice.lef)

pictures: doc/images/l2p_slice_placed.png doc/images/l2p_top_placed.png \
          doc/images/l2p_slice_routed.png doc/images/l2p_top_routed.png doc/images/l2p_top_small.png \
          doc/images/l2p_slice_eco_routed.png doc/images/l2p_top_v11_routed.png \
          doc/images/l2p_slice_v13_routed.png doc/images/l2p_top_v13_routed.png

# The 1.3 top is drawn with the 1.3 slice's abstract
doc/images/l2p_top_v13_routed.png: SLICE_ABSTRACT = $(FLOW_BUILD)/l2p_slice_v13/views

.PRECIOUS: $(FLOW_BUILD)/%/picture.key
$(FLOW_BUILD)/%/picture.key: $(FLOW_BUILD)/%/place.key FORCE
	@$(CONTENT_KEY) $@ $< flow/common/picture.tcl

doc/images/%_placed.png: $(FLOW_BUILD)/%/picture.key $(FLOW_BUILD)/%/place.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$*/placed.def \
	  PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_FILE=$@ openroad -exit -no_init -threads 8 flow/common/picture.tcl

.PRECIOUS: $(FLOW_BUILD)/%/routed_picture.key
$(FLOW_BUILD)/%/routed_picture.key: $(FLOW_BUILD)/%/gds.done FORCE
	@$(CONTENT_KEY) $@ $(FLOW_BUILD)/$*/routed.def flow/common/picture.tcl

# The README's picture of the routed top
doc/images/l2p_top_small.png: doc/images/l2p_top_routed.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/l2p_top/routed.def PICTURE_ROUTED=1 PICTURE_WIDTH=360 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_FILE=$@ openroad -exit -no_init -threads 8 flow/common/picture.tcl

doc/images/%_routed.png: $(FLOW_BUILD)/%/routed_picture.key
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$*/routed.def PICTURE_ROUTED=1 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_FILE=$@ openroad -exit -no_init -threads 8 flow/common/picture.tcl
