# ============================================================================
# dont_use.tcl : barred cells for the floorplan's timing repair
# ============================================================================

# The stock floorplan step sizes cells before it reads the barred list.
set_dont_use $::env(DONT_USE_CELLS)
