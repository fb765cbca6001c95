# ============================================================================
# floorplan_def.tcl : floorplan as DEF, for checks and pictures
# ============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(DEF_DIR)/floorplan.def
