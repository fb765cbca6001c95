# ============================================================================
# place_repair.tcl : setup repair of the legal placement
# ============================================================================

# Setup is repaired here and hold after the clock tree, where the clocks
# are real. The stock detailed placement step reads no barred cells, so
# they are set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
