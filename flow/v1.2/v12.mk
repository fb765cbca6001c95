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

# ----------------------------------------------------------------------------
# Bench on other RTL
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) RTL copy, $(3) bench copy: a file list of the bench
# with the RTL of another release
define V12_BENCH_LIST
	mkdir -p $(1)
	sed -e 's#^rtl/#$(2)/#' -e 's#^-y rtl#-y $(2)#' \
	    -e 's#^tb/#$(3)/#' -e 's#^+incdir+tb#+incdir+$(3)#' \
	    $(3)/l2p_tb.f > $(1)/files.f
	grep -q "^$(2)/l2p_pkg.sv" $(1)/files.f
	grep -q "^$(3)/l2p_tb.sv" $(1)/files.f
endef
