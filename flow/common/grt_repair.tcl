# ============================================================================
# grt_repair.tcl : slew repair after global routing
# ============================================================================

# The functional constraints hold scan_en at 0, so no slew is computed on
# its tree, and sign-off read up to 0.386 ns against the 0.32 ns limit
# there. Slews are repaired last with the case analysis lifted, on global
# route parasitics, and the routes follow.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# The slew repair moves hold by a few ps, so hold is repaired once more
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
