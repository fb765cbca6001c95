# ============================================================================
# patched.mk : patched copies of checkout folders
# ============================================================================

# Copies live in patched/ inside the checkout, not under build/, so that
# tools and reports name them by their place in the checkout even where
# build/ is a link to a cache folder.

PATCHED := patched

# ----------------------------------------------------------------------------
# Copy and patch
# ----------------------------------------------------------------------------

# $(1) the copy, $(2) the folder of the checkout or the earlier copy that
# it is made from, $(3) the patch, which names its files from the folder
# above the copy (a/rtl/... for a copy .../rtl)
#
# The folder is listed by the shell when the key is written, since an
# earlier copy can gain files from its own patch in the same make run.
define PATCHED_COPY
$(1).key: $(filter $(PATCHED)/%,$(2).done) FORCE
	@$$(CONTENT_KEY) $$@ $(3) $$$$(find $(2) -maxdepth 1 -type f | LC_ALL=C sort)

$(1).done: $(1).key
	rm -rf $(1)
	mkdir -p $(dir $(1))
	cp -r $(2) $(1)
	patch -d $(dir $(1)) -p1 --no-backup-if-mismatch < $(3)
	touch $$@
endef

# ----------------------------------------------------------------------------
# Bench file lists
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) RTL folder, $(3) bench folder
#
# The bench's own file list, with its rtl/ and tb/ paths moved to the copies
define BENCH_FILE_LIST
	mkdir -p $(1)
	sed -e 's#^rtl/#$(2)/#' -e 's#^-y rtl#-y $(2)#' \
	    -e 's#^tb/#$(3)/#' -e 's#^+incdir+tb#+incdir+$(3)#' \
	    $(3)/l2p_tb.f > $(1)/files.f
	grep -q "^$(2)/l2p_pkg.sv" $(1)/files.f
	grep -q "^$(3)/l2p_tb.sv" $(1)/files.f
endef
