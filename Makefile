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

# The machine's flow scripts and kits, where the environment names none
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

FLOW_INCLUDES := tools/tools.mk flow/flow.mk flow/patched.mk flow/handoff.mk flow/eco/eco.mk flow/eco/eco_bench.mk flow/eco/eco_top.mk flow/v1.1/top_eco.mk flow/v1.3/v13.mk tests/seeds.mk tests/interface/interface.mk
MISSING_INCLUDES := $(filter-out $(wildcard $(FLOW_INCLUDES)),$(FLOW_INCLUDES))
ifneq ($(MISSING_INCLUDES),)
$(error Makefile: missing include $(MISSING_INCLUDES), so no target can run)
endif
include $(FLOW_INCLUDES)

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# The verdict's exit code stops make on SIGNOFF FAIL or ERROR. OPEN and
# PARTIAL exit 0. Coverage runs from RTL freeze on, and mutants once the
# bench itself passes.
TEST_OUT    := $(SIGNOFF_OUT)/l2p_top.test
MUTANTS_OUT := $(SIGNOFF_OUT)/l2p_top.mutants
BENCH_PASSED = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")'

.PHONY: test
test:
	$(SIGNOFF) signoff/l2p_top.toml --only lock,design,bench,coverage --out $(TEST_OUT)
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

# CI starts from an empty build folder and runs its steps side by side on
# the 15 cores of one machine. The flow goes level by level and sets the
# length of the run. The test, the ECO bench, the bench and mutants of
# release 1.1 and each level's early sign-off run beside it at a lower
# priority, so that they take only the cores that the flow leaves idle. The project's own checks run on the
# routed data. The top is routed but not merged to GDS, which CI does not
# read.
CI_STEP_JOBS    := 12
CI_TEST_JOBS    := 12
CI_SIDE_JOBS    := 4
CI_V11_JOBS     := 6
CI_CHECK_JOBS   := 4
CI_FLOW_THREADS := 8
CI_LOGS         := build/ci

CI_FLOW = NUM_CORES=$(CI_FLOW_THREADS) SYNTH_THREADS=$(CI_FLOW_THREADS)
CI_SIDE = SIGNOFF_JOBS=$(CI_SIDE_JOBS)
CI_LOW  = nice -n 10

# $(1) step, $(2) steps before it, $(3) targets, $(4) settings, $(5) prefix
#
# Each step is a make call of its own without the steps' job slots, so that
# the stock flow's make runs its stages in order. Only -n is handed on, so
# that make -n ci still builds nothing. The step writes its own log, which
# is printed whole when it ends, and the log's last line gives its start
# and end in seconds from the start of CI.
CI_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

define CI_STEP
.PHONY: ci-step-$(1)
ci-step-$(1): $(addprefix ci-step-,$(2))
	@mkdir -p $(CI_LOGS); start=$$$$(date +%s); status=0; \
	MAKEFLAGS= $(5) $$(MAKE) $$(CI_DRY_RUN) --no-print-directory $(3) $(4) > $(CI_LOGS)/$(1).log 2>&1 || status=1; \
	end=$$$$(date +%s); \
	echo "ci: step $(1) from $$$$((start - $$(CI_START))) s to $$$$((end - $$(CI_START))) s, $$$$((end - start)) s, $$$$(test $$$$status = 0 && echo passed || echo FAILED)" \
	  >> $(CI_LOGS)/$(1).log; \
	echo $$$$status > $(CI_LOGS)/$(1).status
	@cat $(CI_LOGS)/$(1).log; exit $$$$(cat $(CI_LOGS)/$(1).status)
endef

$(eval $(call CI_STEP,test,,test,SIGNOFF_JOBS=$(CI_TEST_JOBS),$(CI_LOW)))
# The patched copies are made once, before the steps that read them, so
# that no two steps write them at once.
$(eval $(call CI_STEP,sources,,eco-sources v11-sources v13-sources))
$(eval $(call CI_STEP,eco,sources,eco-test eco-merge-frozen,$(CI_SIDE),$(CI_LOW)))
$(eval $(call CI_STEP,v11,sources,v11-test v11-drain-eco,SIGNOFF_JOBS=$(CI_V11_JOBS),$(CI_LOW)))
$(eval $(call CI_STEP,v11-mutants,sources,v11-mutants,SIGNOFF_JOBS=$(CI_V11_JOBS),$(CI_LOW)))
$(eval $(call CI_STEP,v13,sources,v13-test v13-cases v13-cases-unmended v13-bound-v11 seeds-v13-ci,SIGNOFF_JOBS=$(CI_V11_JOBS) SEEDS_JOBS=$(CI_SIDE_JOBS),$(CI_LOW)))
$(eval $(call CI_STEP,v13-mutants,sources,v13-mutants,SIGNOFF_JOBS=$(CI_V11_JOBS),$(CI_LOW)))
$(eval $(call CI_STEP,interface,sources,interface-cases,,$(CI_LOW)))
$(eval $(call CI_STEP,slice-place,,place-l2p_slice,$(CI_FLOW)))
$(eval $(call CI_STEP,top-synth,,synth-l2p_top,$(CI_FLOW)))
$(eval $(call CI_STEP,slice-early,slice-place,early-l2p_slice,$(CI_SIDE),$(CI_LOW)))
$(eval $(call CI_STEP,slice-route,slice-place,views-l2p_slice,$(CI_FLOW)))
$(eval $(call CI_STEP,top-place,slice-route top-synth,place-l2p_top,$(CI_FLOW)))
$(eval $(call CI_STEP,top-early,top-place,early-l2p_top,$(CI_SIDE),$(CI_LOW)))
$(eval $(call CI_STEP,floorplan,top-place,check-floorplan check-floorplan-bad))
$(eval $(call CI_STEP,top-route,top-place,routed-l2p_top,$(CI_FLOW)))
$(eval $(call CI_STEP,route-check,top-route,route-check))
$(eval $(call CI_STEP,checks,top-route,-k -j $(CI_CHECK_JOBS) --output-sync=target ci-checks))

CI_STEPS := test sources eco v11 v11-mutants v13 v13-mutants interface slice-place top-synth slice-early slice-route top-place top-early floorplan \
            top-route route-check checks

# The steps' lines again, in the order in which they started
.PHONY: ci ci-steps
ci:
	@status=0; \
	$(MAKE) -k -j $(CI_STEP_JOBS) --output-sync=target ci-steps CI_START=$$(date +%s) || status=1; \
	echo "ci: steps in the order they started"; \
	grep -h "^ci: step" $(CI_LOGS)/*.log | sort -n -k 5,5; \
	exit $$status

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Early sign-off of each placed level
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) signoff/$*.toml --early build/$*/placed.def --out $(SIGNOFF_OUT)/$*.early

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The flow builds both levels to GDS, then the ECO on the routed slice and
# the top that reads it. Sign-off takes every level in turn, each slice
# before its top, because the top's levels check reads the slice's run.
# Release 1.1 follows: the 1.1 top from the routed 1.0 top and its
# sign-off. Release 1.3 is a new run of both levels
# from its own RTL, which reads no earlier build. Every level runs even
# when one fails, and the project's own checks then run on the sign-off
# data. The top's drc takes most of its run, and with 12 jobs the whole run
# took about 70 minutes in under 20 GB. The release runs are made with
# SIGNOFF_FLAGS=--release.
# SIGNOFF_DESIGNS names the designs to build and sign off: frozen, eco,
# v11 (release 1.1) and v13 (release 1.3). Each level is signed off once,
# in the order of SIGNOFF_ORDER.
SIGNOFF_WHOLE_JOBS ?= 12
SIGNOFF_FLAGS      ?=
SIGNOFF_DESIGNS    ?= frozen eco v11
ECO_LEVELS         := l2p_slice_eco l2p_top_eco l2p_top_v11 l2p_slice_v13 l2p_top_v13
SIGNOFF_ORDER      := $(LEVELS) $(ECO_LEVELS)

SIGNOFF_BUILD_frozen  := gds-l2p_slice views-l2p_slice gds-l2p_top views-l2p_top
SIGNOFF_BUILD_eco     := $(SIGNOFF_BUILD_frozen) eco eco-sources eco-top
SIGNOFF_BUILD_v11     := $(SIGNOFF_BUILD_frozen) eco eco-sources v11 v11-sources
SIGNOFF_BUILD_v13     := v13 v13-sources
SIGNOFF_LEVELS_frozen := l2p_slice l2p_top
SIGNOFF_LEVELS_eco    := l2p_slice_eco l2p_top_eco
SIGNOFF_LEVELS_v11    := l2p_slice_eco l2p_top_v11
SIGNOFF_LEVELS_v13    := l2p_slice_v13 l2p_top_v13
SIGNOFF_CHECKS_frozen := signoff-checks
SIGNOFF_CHECKS_eco    := flat-timing-eco
SIGNOFF_CHECKS_v11    := checks-v11
SIGNOFF_CHECKS_v13    := checks-v13

SIGNOFF_UNKNOWN := $(filter-out frozen eco v11 v13,$(SIGNOFF_DESIGNS))
SIGNOFF_RUN_LEVELS = $(filter $(foreach design,$(SIGNOFF_DESIGNS),$(SIGNOFF_LEVELS_$(design))),$(SIGNOFF_ORDER))

.PHONY: signoff signoff-levels
signoff:
	@if [ -n "$(SIGNOFF_UNKNOWN)" ] || [ -z "$(strip $(SIGNOFF_DESIGNS))" ]; then \
	  echo "signoff: SIGNOFF_DESIGNS must name frozen, eco, v11 or v13, not '$(SIGNOFF_DESIGNS)'"; exit 1; fi
	$(MAKE) $(foreach design,$(SIGNOFF_DESIGNS),$(SIGNOFF_BUILD_$(design)))
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) -k $(foreach design,$(SIGNOFF_DESIGNS),$(SIGNOFF_CHECKS_$(design))) || status=1; \
	exit $$status

signoff-levels:
	status=0; \
	for level in $(SIGNOFF_RUN_LEVELS); do \
	  if signoff run -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level; then \
	    $(if $(filter --release,$(SIGNOFF_FLAGS)),$(MANIFEST) write $(SIGNOFF_OUT)/$$level/report.json build/$$level $(MANIFEST_DIR)/$$level.txt || status=1;) true; \
	  else status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Release manifests
# ----------------------------------------------------------------------------

# A release run of a level writes runs/manifests/LEVEL.txt: the content
# hash of each layout file that it signed off. manifest-check builds the
# designs of MANIFEST_DESIGNS from the checkout and fails on any file that
# differs from its manifest, so that a later release shows its earlier
# designs still build as they were signed off. manifest-check-bad changes
# one file under a manifest and fails unless the check fails on it.
MANIFEST         := python3 scripts/release_manifest.py
MANIFEST_DIR     := runs/manifests
MANIFEST_DESIGNS ?= frozen eco v11
MANIFEST_LEVELS   = $(filter $(foreach design,$(MANIFEST_DESIGNS),$(SIGNOFF_LEVELS_$(design))),$(SIGNOFF_ORDER))

.PHONY: manifest-check manifest-check-bad
manifest-check:
	$(MAKE) $(foreach design,$(MANIFEST_DESIGNS),$(SIGNOFF_BUILD_$(design)))
	$(MANIFEST) check $(addprefix $(MANIFEST_DIR)/,$(addsuffix .txt,$(MANIFEST_LEVELS)))

manifest-check-bad:
	rm -rf build/checks/manifest_bad && mkdir -p build/checks/manifest_bad
	printf 'routed\n' > build/checks/manifest_bad/routed.def
	printf 'build %s build/checks/manifest_bad/routed.def\n' \
	  $$(sha256sum build/checks/manifest_bad/routed.def | cut -d' ' -f1) > build/checks/manifest_bad/good.txt
	$(MANIFEST) check build/checks/manifest_bad/good.txt
	printf 'rerouted\n' > build/checks/manifest_bad/routed.def
	if $(MANIFEST) check build/checks/manifest_bad/good.txt; then \
	  echo "manifest-check-bad: the check passed a changed file"; exit 1; fi
	@echo "manifest-check-bad: the check fails on a changed file, as it must"

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# Each check prints MISS lines and exits 1 on a miss or when it cannot run.
# Each -bad target feeds its check a bad input and fails unless the check
# fails for that reason.

CHECKS_DIR  := build/checks
NLDM_DIR    := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS  := L R SL
SRAM_NAMES  := fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64
SRAM_LIBS   := $(addprefix $(NLDM_DIR)/,$(addsuffix .lib,$(SRAM_NAMES)))
SRAM_MODELS := models/sram_model.v $(addprefix models/,$(addsuffix .v,$(SRAM_NAMES)))
CELL_MODELS := models/ICGx1_ASAP7_75t_R.v
SLICE_LEF   ?= $(SLICE_ABSTRACT)/l2p_slice.lef

# Cell Liberty of one process corner (SS or FF), every threshold voltage
CELL_LIBS = $(foreach vt,$(THRESHOLDS),$(addprefix $(NLDM_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
CORNER_LIBS_slow = $(call CELL_LIBS,SS) $(SRAM_LIBS)
CORNER_LIBS_fast = $(call CELL_LIBS,FF) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Level data
# ----------------------------------------------------------------------------

# Newest first: a finished whole sign-off run's final netlist and
# parasitics, the flow's routed ones, or views of the placed DEF with
# estimated wires. A sign-off run writes its report last, and a routed
# netlist older than the placed DEF is left from an earlier build. The
# ECO's levels have no placed DEF of their own.
signoff_done   = $(wildcard $(SIGNOFF_OUT)/$(1)/report.json)
routed_current = $(shell test -f $(FLOW_BUILD)/$(1)/routed.v && { test ! -f $(FLOW_BUILD)/$(1)/placed.def || test $(FLOW_BUILD)/$(1)/routed.v -nt $(FLOW_BUILD)/$(1)/placed.def; } && echo yes)
level_source   = $(if $(call signoff_done,$(1)),signoff,$(if $(call routed_current,$(1)),routed,placed))

netlist_signoff = $(SIGNOFF_OUT)/$(1)/layout/final.v
netlist_routed  = $(FLOW_BUILD)/$(1)/routed.v
netlist_placed  = $(CHECKS_DIR)/$(1)/netlist.v
spef_signoff    = $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
spef_routed     = $(FLOW_BUILD)/$(1)/routed.spef
spef_placed     = $(CHECKS_DIR)/$(1)/estimate.spef

SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF

level_netlist = $(call netlist_$(call level_source,$(1)),$(1))
level_spef    = $(call spef_$(call level_source,$(1)),$(1),$(2))
level_views   = $(if $(filter placed,$(call level_source,$(1))),$(CHECKS_DIR)/$(1)/netlist.v)

CHECK_NETLISTS = $(call level_views,l2p_slice) $(call level_views,l2p_top)

VIEWS_LEFS_l2p_slice = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef fakeram7_128x64.lef)
VIEWS_LEFS_l2p_top = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_LEF)

$(CHECKS_DIR)/%/netlist.v $(CHECKS_DIR)/%/estimate.spef: $(FLOW_BUILD)/%/placed.def scripts/placed_views.tcl
	mkdir -p $(CHECKS_DIR)/$*
	@echo "views: $* netlist and estimated parasitics from $<"
	@VIEWS_DIR=$(CHECKS_DIR)/$* VIEWS_DEF=$< VIEWS_RC=$(PLATFORM_DIR)/setRC.tcl \
	VIEWS_LEFS="$(VIEWS_LEFS_$*)" VIEWS_LIBS="$(CORNER_LIBS_slow)" \
	  $(CHECK_LAYOUT_RUN) scripts/placed_views.tcl > $(CHECKS_DIR)/$*/views.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/$*/views.log; exit 1)

.PHONY: checks-data
checks-data: $(CHECK_NETLISTS)
	@echo "checks: l2p_slice from its $(call level_source,l2p_slice) data, l2p_top from its $(call level_source,l2p_top) data"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner. Clocks are propagated once both
# levels have a built tree.
FLAT_DIR        := $(CHECKS_DIR)/flat_timing
FLAT_SLICE      := l2p_slice
FLAT_TOP        := l2p_top
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast
FLAT_TIMEOUT_S  := 1800
FLAT_PROPAGATED  = $(if $(filter placed,$(call level_source,$(FLAT_SLICE)) $(call level_source,$(FLAT_TOP))),0,1)

FLAT_PENDING    := signoff/pending

# $(1) mode, $(2) corner, $(3) constraints, $(4) propagated clocks, $(5) log
FLAT_SESSION = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_PROPAGATED=$(4) \
  FLAT_LIBS="$(CORNER_LIBS_$(2))" FLAT_PENDING=$(FLAT_PENDING) FLAT_REPORT=$(5:.log=.rpt) \
  FLAT_TOP_NETLIST=$(call level_netlist,$(FLAT_TOP)) FLAT_TOP_SPEF=$(call level_spef,$(FLAT_TOP),$(2)) \
  FLAT_SLICE_NETLIST=$(call level_netlist,$(FLAT_SLICE)) FLAT_SLICE_SPEF=$(call level_spef,$(FLAT_SLICE),$(2)) \
  timeout $(FLAT_TIMEOUT_S) $(CHECK_LAYOUT_RUN) scripts/flat_timing.tcl > $(5) 2>&1

.PHONY: flat-timing flat-timing-bad
flat-timing: $(CHECK_NETLISTS)
	mkdir -p $(FLAT_DIR)
	@echo "flat timing: $(FLAT_TOP) from its $(call level_source,$(FLAT_TOP)) data, slices from the $(call level_source,$(FLAT_SLICE)) data of $(FLAT_SLICE)"
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing: $(mode) at $(corner), report $(FLAT_DIR)/$(mode)_$(corner).rpt"; \
	  $(call FLAT_SESSION,$(mode),$(corner),constraints/l2p_top.$(mode).sdc,$(FLAT_PROPAGATED),$(FLAT_DIR)/$(mode)_$(corner).log) \
	    || status=1; \
	  grep -E "^(MISS|Error|flat timing)" $(FLAT_DIR)/$(mode)_$(corner).log || status=1;)) \
	exit $$status

# Skew: the first slice's registers are clocked 60 ps late. The bad case
# reads a pending list of its own, so that no row excuses it.
flat-timing-bad: FLAT_PENDING := tests/cases/flat_timing_bad/pending
flat-timing-bad: $(CHECK_NETLISTS)
	mkdir -p $(FLAT_DIR)
	@echo "flat-timing-bad: func at slow with tests/cases/flat_timing_bad/late_slice.sdc"
	@if $(call FLAT_SESSION,func,slow,tests/cases/flat_timing_bad/late_slice.sdc,0,$(FLAT_DIR)/bad.log); then \
	  echo "flat-timing-bad: the check passed a skewed slice"; exit 1; \
	fi
	grep "^MISS  flat_timing/skew/func/slow/u_slice0" $(FLAT_DIR)/bad.log
	@echo "flat-timing-bad: the check failed as it must"

# The ECO design: the top that reads four ECO slices
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) flat-timing FLAT_SLICE=l2p_slice_eco FLAT_TOP=l2p_top_eco FLAT_DIR=$(CHECKS_DIR)/flat_timing_eco

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_DIR := $(CHECKS_DIR)/slvt_share

.PHONY: slvt-share slvt-share-bad
slvt-share: $(CHECK_NETLISTS)
	mkdir -p $(SLVT_DIR)
	python3 scripts/slvt_share.py --slice $(call level_netlist,l2p_slice) --top $(call level_netlist,l2p_top) \
	  --report $(SLVT_DIR)/share.txt

# Every RVT cell of the slice turned SLVT
slvt-share-bad: $(CHECK_NETLISTS)
	mkdir -p $(SLVT_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call level_netlist,l2p_slice) > $(SLVT_DIR)/slice_all_slvt.v
	if python3 scripts/slvt_share.py --slice $(SLVT_DIR)/slice_all_slvt.v --top $(call level_netlist,l2p_top) \
	  > $(SLVT_DIR)/bad.log; then \
	  cat $(SLVT_DIR)/bad.log; echo "slvt-share-bad: the check passed an all-SLVT slice"; exit 1; \
	fi
	grep "^MISS  l2p_slice: SLVT" $(SLVT_DIR)/bad.log
	@echo "slvt-share-bad: the check failed as it must"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The slice alone, the top with each slice's chains wired through, and the
# top flat with the slice netlists. The chain files are the flow's.
SCAN_DIR    := $(CHECKS_DIR)/scan_shift
SCAN_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
SCAN_SHIFT   = SIMULATE=$(SIMULATE) python3 scripts/scan_shift.py --models $(SCAN_MODELS)
SCAN_SLICE   = --bench scan_shift_slice_tb --chains $(FLOW_BUILD)/l2p_slice/scan_chains.txt \
               --netlist $(call level_netlist,l2p_slice)
SCAN_TOP     = --bench scan_shift_top_tb --chains $(FLOW_BUILD)/l2p_top/scan_chains.txt \
               --netlist $(call level_netlist,l2p_top) --slice-netlist $(call level_netlist,l2p_slice)

.PHONY: scan-shift scan-shift-bad
scan-shift: $(CHECK_NETLISTS)
	@status=0; \
	echo "scan shift: l2p_slice"; \
	$(SCAN_SHIFT) $(SCAN_SLICE) --out $(SCAN_DIR)/l2p_slice || status=1; \
	echo "scan shift: l2p_top with the slices wired through"; \
	$(SCAN_SHIFT) $(SCAN_TOP) --slice-through --out $(SCAN_DIR)/l2p_top || status=1; \
	echo "scan shift: l2p_top flat with the slice netlists"; \
	$(SCAN_SHIFT) $(SCAN_TOP) --slice-chains $(FLOW_BUILD)/l2p_slice/scan_chains.txt --out $(SCAN_DIR)/flat || status=1; \
	exit $$status

# Flop 100 of slice chain 3 loses its scan input.
scan-shift-bad: $(CHECK_NETLISTS)
	mkdir -p $(SCAN_DIR)
	@echo "scan-shift-bad: l2p_slice with a broken link in chain 3"
	@if $(SCAN_SHIFT) $(SCAN_SLICE) --break-link 3:100 --out $(SCAN_DIR)/bad > $(SCAN_DIR)/bad.log 2>&1; then \
	  cat $(SCAN_DIR)/bad.log; echo "scan-shift-bad: the check passed a broken chain"; exit 1; \
	fi
	grep "^MISS  chain 3 did not show its pattern" $(SCAN_DIR)/bad.log
	@echo "scan-shift-bad: the check failed as it must"

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

IR_DIR := $(CHECKS_DIR)/ir_total

.PHONY: ir-total ir-total-bad
ir-total:
	mkdir -p $(IR_DIR)
	python3 scripts/ir_total.py --slice $(SIGNOFF_OUT)/l2p_slice/report.json \
	  --top $(SIGNOFF_OUT)/l2p_top/report.json --report $(IR_DIR)/total.txt

# A total over the limit, and a report without the figure
ir-total-bad:
	mkdir -p $(IR_DIR)
	if python3 scripts/ir_total.py --slice tests/cases/ir_total_bad/l2p_slice.json \
	  --top tests/cases/ir_total_bad/l2p_top.json > $(IR_DIR)/bad.log; then \
	  cat $(IR_DIR)/bad.log; echo "ir-total-bad: the check passed 3.13 %"; exit 1; \
	fi
	grep "^MISS  static drop" $(IR_DIR)/bad.log
	if python3 scripts/ir_total.py --slice tests/cases/ir_total_bad/l2p_slice.json \
	  --top tests/cases/ir_total_bad/l2p_top_no_figure.json > $(IR_DIR)/bad.log; then \
	  cat $(IR_DIR)/bad.log; echo "ir-total-bad: the check passed a missing figure"; exit 1; \
	fi
	grep "^MISS  l2p_top: .* has no figure" $(IR_DIR)/bad.log
	@echo "ir-total-bad: the check failed as it must"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The slice alone, then the top with the slices as black boxes, each
# against its RTL with scan held off. A flat proof of the top with four
# slice netlists had not finished after six minutes.
EQUIV_DIR := $(CHECKS_DIR)/equiv
EQUIV_RUN  = EQUIV_LIBS="$(CORNER_LIBS_slow)" $(EQUIV)

# A proof that ends with no answer (exit 2) counts as pending, not as a
# pass, where the pending list has a row equiv/LEVEL. Without the row it
# fails, and a netlist found unequal (exit 1) always fails.
EQUIV_PENDING := signoff/pending
EQUIV_VERDICT = code=$$?; \
  if [ $$code -eq 2 ] && grep -q "^equiv/$(1)[[:space:]]" $(EQUIV_PENDING); then \
    echo "PENDING  equiv/$(1): no answer, listed in $(EQUIV_PENDING)"; \
  else \
    status=1; \
  fi

.PHONY: equiv equiv-bad
equiv: $(CHECK_NETLISTS)
	@status=0; \
	echo "equivalence: l2p_slice, $(call level_netlist,l2p_slice)"; \
	$(EQUIV_RUN) l2p_slice $(call level_netlist,l2p_slice) $(EQUIV_DIR)/l2p_slice "clk" "" $(l2p_slice_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_slice); }; \
	echo "equivalence: l2p_top, $(call level_netlist,l2p_top), slices boxed"; \
	$(EQUIV_RUN) l2p_top $(call level_netlist,l2p_top) $(EQUIV_DIR)/l2p_top "clk reg_clk" "l2p_slice" $(l2p_top_RTL) \
	  || { $(call EQUIV_VERDICT,l2p_top); }; \
	exit $$status

# The slice's rq_valid output inverted
equiv-bad: $(CHECK_NETLISTS)
	mkdir -p $(EQUIV_DIR)/bad_netlist
	python3 tests/cases/equiv_bad/invert_port.py $(call level_netlist,l2p_slice) $(EQUIV_DIR)/bad_netlist/l2p_slice.v rq_valid
	@echo "equiv-bad: l2p_slice with rq_valid inverted"
	@if $(EQUIV_RUN) l2p_slice $(EQUIV_DIR)/bad_netlist/l2p_slice.v $(EQUIV_DIR)/bad "clk" "" $(l2p_slice_RTL) \
	  > $(EQUIV_DIR)/bad.log 2>&1; then \
	  cat $(EQUIV_DIR)/bad.log; echo "equiv-bad: the proof passed an inverted output"; exit 1; \
	fi
	grep "^MISS  l2p_slice: the netlist is not equivalent" $(EQUIV_DIR)/bad.log
	@echo "equiv-bad: the check failed as it must"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# No control output of the top may be unknown once both resets have acted.
.PHONY: reset-x reset-x-bad
reset-x:
	bash scripts/check_reset_x.sh

# Both resets released before any clock edge samples them
reset-x-bad:
	@if bash scripts/check_reset_x.sh --short-reset; then \
	  echo "reset-x-bad: the check passed a design that was never reset"; exit 1; \
	fi
	@echo "reset-x-bad: the check failed as it must"

# ----------------------------------------------------------------------------
# Check groups
# ----------------------------------------------------------------------------

# CI runs the checks that its own flow data serves. Sign-off adds the IR
# total, which needs both levels' whole runs.
CI_CHECKS      := reset-x reset-x-bad equiv equiv-bad slvt-share slvt-share-bad scan-shift scan-shift-bad flat-timing flat-timing-bad manifest-check-bad
SIGNOFF_CHECKS := $(CI_CHECKS) ir-total ir-total-bad

.PHONY: ci-checks signoff-checks
ci-checks: $(CI_CHECKS)
signoff-checks: $(SIGNOFF_CHECKS)

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

# The build folder may be a link to a cache folder, so only its contents go,
# and the patched copies with them.
.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS) signoff sdc model flow_scratch checks eco) $(PATCHED)
