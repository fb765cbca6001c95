# ============================================================================
# handoff.mk : hand-off data of a routed design for chip integration
# ============================================================================

# A design is handed off from its routed levels into build/handoff/DESIGN.
# The folder is built beside the last one and takes its place only when
# every step has passed, so a failed run leaves the last good hand-off.
# Nothing here runs a level flow, and a missing input stops the run.

HANDOFF_OUT     := build/handoff
HANDOFF_DESIGNS := frozen eco v11
HANDOFF_LEVELS  := l2p_slice l2p_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

HANDOFF_CORNER_NAME_slow    := SS
HANDOFF_CORNER_NAME_typical := TT
HANDOFF_CORNER_NAME_fast    := FF

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

# For each design, the build folder and flow variant of each level, its
# flat timing reports and the slice's sign-off configuration
HANDOFF_BUILD_frozen_l2p_slice   = $(FLOW_BUILD)/l2p_slice
HANDOFF_VARIANT_frozen_l2p_slice = $(FLOW_VARIANT)
HANDOFF_BUILD_frozen_l2p_top     = $(FLOW_BUILD)/l2p_top
HANDOFF_VARIANT_frozen_l2p_top   = $(FLOW_VARIANT)
HANDOFF_FLAT_frozen              = $(FLOW_BUILD)/checks/flat_timing
HANDOFF_SIGNOFF_frozen           = signoff/l2p_slice.toml

HANDOFF_BUILD_eco_l2p_slice      = $(ECO_BUILD)
HANDOFF_VARIANT_eco_l2p_slice    = $(ECO_VARIANT)
HANDOFF_BUILD_eco_l2p_top        = $(ECO_TOP_BUILD)
HANDOFF_VARIANT_eco_l2p_top      = $(ECO_VARIANT)
HANDOFF_FLAT_eco                 = $(FLOW_BUILD)/checks/flat_timing_eco
HANDOFF_SIGNOFF_eco              = signoff/l2p_slice_eco.toml

# Release 1.1: the ECO slice as released, and the top changed by the
# functional ECO
HANDOFF_BUILD_v11_l2p_slice      = $(ECO_BUILD)
HANDOFF_VARIANT_v11_l2p_slice    = $(ECO_VARIANT)
HANDOFF_BUILD_v11_l2p_top        = $(V11_BUILD)
HANDOFF_VARIANT_v11_l2p_top      = $(V11_VARIANT)
HANDOFF_FLAT_v11                 = $(FLOW_BUILD)/checks/flat_timing_v11
HANDOFF_SIGNOFF_v11              = signoff/l2p_slice_eco.toml
HANDOFF_NOTE_v11                 = The slice is the ECO slice of release 1.0, unchanged, with the frozen slice's abstract and pin order.

# $(1) design, $(2) level
handoff_build   = $(HANDOFF_BUILD_$(1)_$(2))
handoff_results = $(HANDOFF_BUILD_$(1)_$(2))/results/asap7/$(2)/$(HANDOFF_VARIANT_$(1)_$(2))
handoff_views   = $(HANDOFF_BUILD_$(1)_$(2))/views
handoff_stage   = $(HANDOFF_OUT)/$(1).new
handoff_work    = $(HANDOFF_OUT)/work/$(1)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

handoff_routed_inputs = $(addprefix $(call handoff_results,$(1),$(2))/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef) \
                        $(call handoff_build,$(1),$(2))/routed.def
handoff_view_inputs   = $(addprefix $(call handoff_views,$(1),$(2))/,$(2).lef $(2).gds $(2).v \
                          $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib))
handoff_flat_inputs   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_FLAT_$(1))/$(mode)_$(corner).rpt))
handoff_other_inputs  = $(HANDOFF_SIGNOFF_$(1)) \
                        $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc))

# Every missing input is named before the run stops.
define handoff_require
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(foreach file,$(call handoff_routed_inputs,$(1),$(level)), \
	    test -f $(file) || { echo "handoff: $(1): missing $(file), from the routed $(level)"; status=1; };) \
	  $(foreach file,$(call handoff_view_inputs,$(1),$(level)), \
	    test -f $(file) || { echo "handoff: $(1): missing $(file), from the views of $(level)"; status=1; };)) \
	$(foreach file,$(call handoff_flat_inputs,$(1)), \
	  test -f $(file) || { echo "handoff: $(1): missing $(file), from the flat timing"; status=1; };) \
	$(foreach file,$(call handoff_other_inputs,$(1)), \
	  test -f $(file) || { echo "handoff: $(1): missing $(file)"; status=1; };) \
	test -n "$(HANDOFF_BUILD_$(1)_l2p_slice)" || { echo "handoff: $(1) is not a known design"; status=1; }; \
	test -n "$(CORNER_LIBS_slow)" -a -n "$(CORNER_LIBS_fast)" || { echo "handoff: no cell libraries for the slow and fast corners"; status=1; }; \
	exit $$status

endef

# The views, routed files and flat timing must come from the same routing
# run of each level.
define handoff_consistent
	@cmp -s $(call handoff_views,$(1),$(2))/$(2).v $(call handoff_results,$(1),$(2))/6_final.v \
	  || { echo "handoff: $(1): $(call handoff_views,$(1),$(2))/$(2).v is not the routed netlist of $(2)"; exit 1; }
	@cmp -s $(call handoff_build,$(1),$(2))/routed.def $(call handoff_results,$(1),$(2))/6_final.def \
	  || { echo "handoff: $(1): $(call handoff_build,$(1),$(2))/routed.def is not the routed DEF of $(2)"; exit 1; }
	@cmp -s $(call handoff_views,$(1),$(2))/$(2).gds $(call handoff_results,$(1),$(2))/6_final.gds \
	  || { echo "handoff: $(1): $(call handoff_views,$(1),$(2))/$(2).gds is not the routed GDS of $(2)"; exit 1; }
	@for report in $(call handoff_flat_inputs,$(1)); do \
	  test $$report -nt $(call handoff_results,$(1),$(2))/6_final.odb \
	    || { echo "handoff: $(1): $$report is older than the routed $(2)"; exit 1; }; \
	done

endef

# ----------------------------------------------------------------------------
# Databases, views and parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules have one corner, so the one extraction of the
# flow stands for every corner, and each file says so in its first line.
define handoff_copy
	mkdir -p $(call handoff_stage,$(1))/$(2)
	cp $(call handoff_results,$(1),$(2))/6_final.odb $(call handoff_stage,$(1))/$(2)/$(2).odb
	cp $(call handoff_build,$(1),$(2))/routed.def $(call handoff_stage,$(1))/$(2)/$(2).def
	cp $(addprefix $(call handoff_views,$(1),$(2))/,$(2).gds $(2).v $(2).lef) $(call handoff_stage,$(1))/$(2)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(1),$(2))/$(2)_$(corner).lib) $(call handoff_stage,$(1))/$(2)/
	$(foreach corner,$(HANDOFF_CORNERS), \
	  { echo "// $(2), $(HANDOFF_CORNER_NAME_$(corner)) corner: the flow's one extraction (6_final.spef), written for every corner because the kit has one set of extraction rules"; \
	    cat $(call handoff_results,$(1),$(2))/6_final.spef; } > $(call handoff_stage,$(1))/$(2)/$(2)_$(corner).spef &&) true

endef

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# One input and one output port on each side of a level
HANDOFF_PORTS_l2p_slice := lk_valid lk_credit mi_valid rq_valid scan_in[0] scan_out[0]
HANDOFF_PORTS_l2p_top   := host_lk_valid host_lk_ready fab_mi_valid fab_rq_valid reg_req reg_ack scan_in[0] scan_out[0]

# $(1) design, $(2) level, $(3) corner. The top times its slices by their
# own views.
handoff_libs = $(CORNER_LIBS_$(3)) $(if $(filter l2p_top,$(2)),$(call handoff_views,$(1),l2p_slice)/l2p_slice_$(3).lib)

# $(1) design, $(2) level, $(3) mode
handoff_session = HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_PORTS="$(HANDOFF_PORTS_$(2))" \
  HANDOFF_DB=$(call handoff_results,$(1),$(2))/6_final.odb \
  HANDOFF_LIBS_SLOW="$(call handoff_libs,$(1),$(2),slow)" HANDOFF_LIBS_FAST="$(call handoff_libs,$(1),$(2),fast)" \
  HANDOFF_FIGURES=$(call handoff_work,$(1))/$(2).$(3).figures

# The constraints are written from a session on the routed level, then
# read back in a fresh session on the same database with the hand-off
# parasitics, where the port paths and the worst slacks must not change
# and reading them must give no warning.
define handoff_sdc
	@echo "handoff: $(1) $(2) $(3) constraints"
	@$(call handoff_session,$(1),$(2),$(3)) HANDOFF_STEP=write \
	  HANDOFF_SPEF=$(call handoff_results,$(1),$(2))/6_final.spef HANDOFF_SDC=constraints/$(2).$(3).sdc \
	  HANDOFF_OUTPUT=$(call handoff_stage,$(1))/$(2)/$(2).$(3).sdc \
	  $(CHECK_LAYOUT_RUN) scripts/handoff_sdc.tcl > $(call handoff_work,$(1))/$(2).$(3).write.log 2>&1 \
	  || { grep -E "^(MISS|Error)" $(call handoff_work,$(1))/$(2).$(3).write.log; tail -5 $(call handoff_work,$(1))/$(2).$(3).write.log; exit 1; }
	@$(call handoff_session,$(1),$(2),$(3)) HANDOFF_STEP=readback \
	  HANDOFF_SDC=$(call handoff_stage,$(1))/$(2)/$(2).$(3).sdc \
	  HANDOFF_SPEF_SLOW=$(call handoff_stage,$(1))/$(2)/$(2)_slow.spef \
	  HANDOFF_SPEF_FAST=$(call handoff_stage,$(1))/$(2)/$(2)_fast.spef \
	  HANDOFF_REPORT=$(call handoff_stage,$(1))/$(2)/$(2).$(3).sdc_check.txt \
	  $(CHECK_LAYOUT_RUN) scripts/handoff_sdc.tcl > $(call handoff_work,$(1))/$(2).$(3).readback.log 2>&1 \
	  || { grep -E "^(MISS|Error)" $(call handoff_work,$(1))/$(2).$(3).readback.log; tail -5 $(call handoff_work,$(1))/$(2).$(3).readback.log; exit 1; }
	@if sed -n '/^handoff: reading constraints/,/^handoff: constraints read/p' $(call handoff_work,$(1))/$(2).$(3).readback.log \
	    | grep -E "WARNING|ERROR"; then \
	  echo "handoff: $(1): $(2).$(3).sdc reads back with warnings"; exit 1; \
	fi
	@grep "^handoff:" $(call handoff_work,$(1))/$(2).$(3).readback.log

endef

# ----------------------------------------------------------------------------
# Slice pin order and port budgets
# ----------------------------------------------------------------------------

# The ECO keeps the slice pins, so every design's pin order must equal the
# committed one of the frozen slice, its first line aside.
define handoff_slice
	python3 scripts/pin_order.py --def $(call handoff_build,$(1),l2p_slice)/routed.def \
	  --out $(call handoff_stage,$(1))/l2p_slice/l2p_slice_pins.csv
	@tail -n +2 doc/l2p_slice_pins.csv > $(call handoff_work,$(1))/committed_pins.csv
	@tail -n +2 $(call handoff_stage,$(1))/l2p_slice/l2p_slice_pins.csv > $(call handoff_work,$(1))/handoff_pins.csv
	@cmp -s $(call handoff_work,$(1))/committed_pins.csv $(call handoff_work,$(1))/handoff_pins.csv \
	  || { echo "handoff: $(1): the slice pins differ from doc/l2p_slice_pins.csv (make slice-pins writes it from the frozen slice)"; exit 1; }
	python3 scripts/port_budgets.py --toml $(HANDOFF_SIGNOFF_$(1)) \
	  --constraints $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/l2p_slice.$(mode).sdc) \
	  --written $(foreach mode,$(HANDOFF_MODES),$(mode)=$(call handoff_stage,$(1))/l2p_slice/l2p_slice.$(mode).sdc) \
	  --pins $(call handoff_stage,$(1))/l2p_slice/l2p_slice_pins.csv \
	  --out $(call handoff_stage,$(1))/l2p_slice/l2p_slice_port_budgets.txt

endef

# ----------------------------------------------------------------------------
# Notes of the folder
# ----------------------------------------------------------------------------

define handoff_readme
	@{ \
	  echo "Holt-L2P hand-off, $(1) design"; \
	  echo; \
	  echo "Built by make handoff from commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) of the repository."; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "$(level): routed in $(call handoff_build,$(1),$(level)), flow variant $(HANDOFF_VARIANT_$(1)_$(level))";) \
	  echo "Flat timing: $(HANDOFF_FLAT_$(1))"; \
	  $(if $(HANDOFF_NOTE_$(1)),echo "$(HANDOFF_NOTE_$(1))";) \
	  echo; \
	  echo "The kit's extraction rules have one corner, so each level's SPEF at SS (slow), TT (typical)"; \
	  echo "and FF (fast) is the same file, the flow's one extraction, as its first line says."; \
	  echo; \
	  echo "Each LEVEL.MODE.sdc was written from the routed level with its parasitics and propagated"; \
	  echo "clocks, and sources no file. Its port delays count from the clock pin of one register"; \
	  echo "near the mean clock arrival, so they hold for this routed netlist only."; \
	  echo "LEVEL.MODE.sdc_check.txt compares port paths and worst slacks of the written file with"; \
	  echo "those of the project's constraints."; \
	} > $(call handoff_stage,$(1))/README.txt

endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_DESIGNS))
handoff: $(addprefix handoff-,$(HANDOFF_DESIGNS))

$(addprefix handoff-,$(HANDOFF_DESIGNS)): handoff-%:
	$(call handoff_require,$*)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_consistent,$*,$(level)))
	rm -rf $(call handoff_stage,$*) $(call handoff_work,$*)
	mkdir -p $(call handoff_stage,$*) $(call handoff_work,$*)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$*,$(level)))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(level),$(mode))))
	$(call handoff_slice,$*)
	mkdir -p $(call handoff_stage,$*)/flat_timing
	cp $(call handoff_flat_inputs,$*) $(call handoff_stage,$*)/flat_timing/
	$(call handoff_readme,$*)
	rm -rf $(HANDOFF_OUT)/$*
	mv $(call handoff_stage,$*) $(HANDOFF_OUT)/$*
	@echo "handoff: $* written to $(HANDOFF_OUT)/$*"

# The committed pin order of the frozen slice
.PHONY: slice-pins
slice-pins:
	python3 scripts/pin_order.py --def $(HANDOFF_BUILD_frozen_l2p_slice)/routed.def --out doc/l2p_slice_pins.csv

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The read-back check must fail on constraints whose lk_valid input budget
# was cut, and the hand-off must stop on a missing flat timing report
# before it touches the last hand-off.
HANDOFF_BAD := $(HANDOFF_OUT)/work/bad

.PHONY: handoff-bad
handoff-bad:
	test -f $(HANDOFF_OUT)/frozen/l2p_slice/l2p_slice.func.sdc \
	  || { echo "handoff-bad: run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_BAD)
	sed '/-max .*\[get_ports {lk_valid}\]$$/s/^set_input_delay 455.0000/set_input_delay 400.0000/' \
	  $(HANDOFF_OUT)/frozen/l2p_slice/l2p_slice.func.sdc > $(HANDOFF_BAD)/l2p_slice.func.sdc
	@echo "handoff-bad: l2p_slice func constraints with the lk_valid input budget cut to 400 ps"
	@if $(call handoff_session,frozen,l2p_slice,func) HANDOFF_STEP=readback HANDOFF_SDC=$(HANDOFF_BAD)/l2p_slice.func.sdc \
	    HANDOFF_SPEF_SLOW=$(HANDOFF_OUT)/frozen/l2p_slice/l2p_slice_slow.spef \
	    HANDOFF_SPEF_FAST=$(HANDOFF_OUT)/frozen/l2p_slice/l2p_slice_fast.spef \
	    HANDOFF_REPORT=$(HANDOFF_BAD)/sdc_check.txt \
	    $(CHECK_LAYOUT_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_BAD)/readback.log 2>&1; then \
	  echo "handoff-bad: the read-back check passed a cut budget"; exit 1; \
	fi
	grep "^MISS  l2p_slice func: .*lk_valid input max" $(HANDOFF_BAD)/readback.log
	@echo "handoff-bad: the frozen hand-off without its flat timing"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-frozen \
	    HANDOFF_FLAT_frozen=$(HANDOFF_BAD)/no_flat_timing > $(HANDOFF_BAD)/missing.log 2>&1; then \
	  echo "handoff-bad: the hand-off ran without flat timing"; exit 1; \
	fi
	grep "^handoff: frozen: missing $(HANDOFF_BAD)/no_flat_timing/func_slow.rpt" $(HANDOFF_BAD)/missing.log
	test -f $(HANDOFF_OUT)/frozen/README.txt
	@echo "handoff-bad: the checks failed as they must"
