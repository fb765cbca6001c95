# ============================================================================
# dirty_correction.txt : dirty flags that a merged fill sets
# ============================================================================

# A completing fill now writes its dirty flag instead of clearing it, and
# the resolve stage's evict and clean still win. Each frozen flag keeps its
# next-state logic, and a correction is ORed in front of its D pin:
#   fill_dirty & fill_done & !reset & fill_set == s & fill_way == w
#     & !(resolve_set == s & resolve_way == w & (evict | mark_clean))
# mark_dirty needs no term, since the frozen logic already gives 1 then.

# Flags: register name, sets, ways. Flag index is set * ways + way.
registers  u_cache_state.dirty  64  8

# The registered view of the set being read takes the same change, with
# set compares against read_set in place of the set decode, and no reset.
view  u_cache_state.resolve_dirty

# Signals by the pin of the module that reads them
signal  fill_done    u_cache_state/fill_done
signal  fill_set     u_cache_state/fill_set
signal  fill_way     u_cache_state/fill_way
signal  fill_dirty   u_cache_state/fill_dirty
signal  reset        u_cache_state/reset
signal  resolve_set  u_cache_state/resolve_set
signal  resolve_way  u_cache_state/resolve_way
signal  evict        u_cache_state/evict
signal  mark_clean   u_cache_state/mark_clean
signal  read_set     u_cache_state/read_set
